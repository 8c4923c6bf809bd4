#!/usr/bin/env python3
# The kit's cell models under the LVT and SLVT names: usage cell_models.py OUT.v
# The kit ships its models for the RVT cells only (names ending _R). The cell
# functions are the same in every flavor, so each module is written twice, renamed
# to _L and _SL. The output is a run-time copy and stays out of the repository.
import glob
import os
import re
import sys

FLAVORS = ("L", "SL")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("FAIL usage: cell_models.py OUT.v")
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(model_dir, "empty.v"))
    if len(sources) < 6:
        raise SystemExit("FAIL cell models not found in %s" % model_dir)

    # the UDPs sit behind include guards, so a second copy is skipped
    modules = 0
    with open(sys.argv[1], "w") as out:
        for flavor in FLAVORS:
            for path in sources:
                with open(path) as handle:
                    text = handle.read()
                text, count = re.subn(r"(\w+_ASAP7_75t)_R\b", r"\1_%s" % flavor, text)
                modules += count
                out.write("// %s, renamed to _%s\n" % (os.path.basename(path), flavor))
                out.write(text)
                out.write("\n")
    print("%s: %d names rewritten from %d files" % (sys.argv[1], modules, len(sources)))


if __name__ == "__main__":
    main()
