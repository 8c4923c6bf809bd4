#!/usr/bin/env python3
# SLVT share of the standard cells in a DEF: usage check_slvt.py LAYOUT.def
# Fill, tap and decap cells carry no logic and are left out of the count, so
# that the fill added after routing cannot dilute the share. Macros are left out.
import re
import sys
from collections import Counter

LIMIT = 0.35
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram_256x64", "fakeram7_64x256")


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("FAIL no COMPONENTS section in %s" % path)
    entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise SystemExit("FAIL %s declares %s components, %d read" % (path, section.group(1), len(entries)))
    return [entry[2] for entry in entries]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("FAIL usage: check_slvt.py LAYOUT.def")
    counts = Counter()
    unknown = Counter()
    for master in components(sys.argv[1]):
        flavor = FLAVOR.search(master)
        if master in MACROS:
            counts["macro"] += 1
        elif not flavor:
            unknown[master] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[flavor.group(1)] += 1
    if unknown:
        raise SystemExit("FAIL cells of no known flavor: %s" % ", ".join(sorted(unknown)))

    cells = counts["L"] + counts["SL"] + counts["R"]
    if cells == 0:
        raise SystemExit("FAIL no standard cells in %s" % sys.argv[1])
    share = counts["SL"] / cells
    print("%d standard cells: %d LVT, %d SLVT, %d RVT; %d fill, tap and decap cells and %d macros left out" % (
        cells, counts["L"], counts["SL"], counts["R"], counts["physical"], counts["macro"]))
    verdict = "PASSED" if share <= LIMIT else "FAILED"
    print("%s: SLVT share %.2f%%, limit %.0f%%" % (verdict, 100 * share, 100 * LIMIT))
    sys.exit(0 if share <= LIMIT else 1)


if __name__ == "__main__":
    main()
