#!/usr/bin/env python3
# usage: lef_m7_open.py IN.lef OUT.lef
# The abstract blocks each layer in use over the whole block, and the top routes
# its buses over the block on every third M7 track. The M7 obstruction is
# replaced by strips that leave 0.048 um on each side of every reserved centre
# line (x = 0.016 + 0.192 n um) open.
import re
import sys

TRACK_OFFSET = 0.016
RESERVED_PITCH = 0.192
KEEP_OUT = 0.048


def main():
    if len(sys.argv) != 3:
        raise SystemExit("FAIL usage: lef_m7_open.py IN.lef OUT.lef")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    block = re.search(r"(^\s*LAYER M7 ;\n)\s*RECT\s+0 0 ([\d.]+) ([\d.]+) ;\n", text, re.M)
    if not size or not block:
        raise SystemExit("FAIL no SIZE or no M7 obstruction over the whole block in %s" % sys.argv[1])
    width = float(size.group(1))
    height = float(size.group(2))
    if abs(float(block.group(2)) - width) > 1e-6 or abs(float(block.group(3)) - height) > 1e-6:
        raise SystemExit("FAIL the M7 obstruction does not cover the block")

    strips = []
    left = 0.0
    centre = TRACK_OFFSET
    while left < width:
        right = min(centre - KEEP_OUT, width)
        if right - left > 1e-6:
            strips.append("     RECT  %.3f 0 %.3f %g ;\n" % (left, right, height))
        left = centre + KEEP_OUT
        centre += RESERVED_PITCH
    text = text[:block.start()] + block.group(1) + "".join(strips) + text[block.end():]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("lef_m7_open: %d M7 strips, the reserved tracks between them open" % len(strips))


if __name__ == "__main__":
    main()
