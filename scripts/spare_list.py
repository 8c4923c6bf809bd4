#!/usr/bin/env python3
"""List of the spare cells and the metal-revision ties of a final DEF.

usage: spare_list.py FINAL.def OUT.txt [--used LIST]

With the record of a metal-only change (LIST, the cell first on each line), each
row also says whether the cell is used or free.
"""
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(.+)_(inv_x[24]|buf_x[24]|nand2_x[12]|nor2_x[12]|aoi22|oai22|xor2|ao22|sdfh|tiehi|tielo)$")
OPPOSITE = re.compile(r"^metal_revision_(\d)_opposite$")
TIE = re.compile(r"^u_apb_regs\.g_metal_revision\\?\[(\d)\\?\]\.u_bit\.g_low\.u_tie$")


def main():
    arguments = sys.argv[1:]
    used = None
    if len(arguments) == 4 and arguments[2] == "--used":
        used = {}
        try:
            with open(arguments[3]) as handle:
                for line in handle:
                    words = line.split("#")[0].split(None, 4)
                    if words:
                        used[words[0]] = line.split("{")[1].split("}")[0] if "{" in line else "used"
        except OSError as error:
            raise SystemExit("FAIL %s cannot be read: %s" % (arguments[3], error))
        if not used:
            raise SystemExit("FAIL %s names no cell" % arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2:
        raise SystemExit("FAIL usage: spare_list.py FINAL.def OUT.txt [--used LIST]")
    def_path, out_path = arguments
    if not os.path.isfile(def_path):
        raise SystemExit("FAIL %s is missing" % def_path)

    units = None
    design = None
    inside = False
    rows = []
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^DESIGN\s+(\S+)", line)
            if match:
                design = match.group(1)
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                if re.match(r"^\s*-\s+(spare_|metal_revision_|u_apb_regs\.g_metal_revision)", line):
                    raise SystemExit("FAIL %s: cannot read the placement of: %s" % (def_path, line.strip()))
                continue
            name, master, status, x, y, orient = match.groups()
            spare = SPARE.match(name)
            if spare:
                group = spare.group(1)
            elif OPPOSITE.match(name):
                group = "metal_revision_%s" % OPPOSITE.match(name).group(1)
            elif TIE.match(name):
                group = "metal_revision_%s" % TIE.match(name).group(1)
            else:
                continue
            if units is None:
                raise SystemExit("FAIL %s: components before UNITS" % def_path)
            rows.append((group, name.replace("\\", ""), master, int(x) / units, int(y) / units, orient, status))
    if design is None or not any(SPARE.match(row[1]) for row in rows):
        raise SystemExit("FAIL %s holds no spare cells" % def_path)

    # metal-revision pairs, then the grid by row and column, then the clusters beside units
    def order(row):
        group = row[0]
        grid = re.match(r"^(\d+)_(\d+)$", group)
        if group.startswith("metal_revision"):
            return (0, group, 0, 0, row[1])
        if grid:
            return (1, "", int(grid.group(1)), int(grid.group(2)), row[1])
        return (2, group, 0, 0, row[1])

    rows.sort(key=order)
    spares = sum(1 for row in rows if SPARE.match(row[1]))
    clusters = len({row[0] for row in rows if SPARE.match(row[1])})
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    with open(out_path, "w") as out:
        out.write("# spare cells and metal-revision ties of %s, from %s by scripts/spare_list.py\n"
                  % (design, os.path.basename(def_path)))
        out.write("# %d spare cells in %d clusters; x and y in um at the lower left corner, DEF orientation\n"
                  % (spares, clusters))
        if used is not None:
            out.write("# %d cells used by the metal-only change, marked used with their role\n" % len(used))
        out.write("%-18s %-50s %-22s %9s %9s %6s %s%s\n"
                  % ("group", "instance", "master", "x", "y", "orient", "status", "" if used is None else " use"))
        for group, name, master, x, y, orient, status in rows:
            use = ""
            if used is not None:
                key = name if name in used else name.replace("[", "\\[").replace("]", "\\]")
                use = " used (%s)" % used[key] if key in used else " free"
            out.write("%-18s %-50s %-22s %9.3f %9.3f %6s %s%s\n" % (group, name, master, x, y, orient, status, use))
    if used is not None:
        listed = {row[1] for row in rows} | {row[1].replace("[", "\\[").replace("]", "\\]") for row in rows}
        missing = sorted(name for name in used if name not in listed)
        if missing:
            raise SystemExit("FAIL used cells not in %s: %s" % (def_path, " ".join(missing)))
    print("spare_list: %d spare cells in %d clusters and %d metal-revision cells, written %s"
          % (spares, clusters, len(rows) - spares, out_path))


if __name__ == "__main__":
    main()
