#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MARKER_TYPE = re.compile(r"^violation type: (.+)$")
MARKER_SOURCES = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(
    r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

# GDS layer of each metal in the kit's stream-out map
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


class ReportError(Exception):
    pass


def read_report(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = MARKER_TYPE.match(line)
            if match:
                if current is not None:
                    raise ReportError(f"{path}:{number}: marker without a box before this line")
                current = {"rule": match.group(1).strip(), "sources": []}
                continue
            match = MARKER_SOURCES.match(line)
            if match and current is not None and not current["sources"]:
                current["sources"] = match.group(1).split()
                continue
            match = MARKER_BOX.match(line)
            if match and current is not None:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current.update(box=(x1, y1, x2, y2), layer=match.group(5))
                markers.append(current)
                current = None
                continue
            raise ReportError(f"{path}:{number}: unparsed line: {line!r}")
    if current is not None:
        raise ReportError(f"{path}: last marker has no box")
    return markers


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d*)$", layer)
    return (match.group(1), int(match.group(2) or 0)) if match else (layer, 0)


def tally(args):
    runs = []
    for spec in args.reports:
        name, _, path = spec.partition("=")
        if not path:
            raise ReportError(f"give each report as NAME=PATH, not {spec!r}")
        runs.append((name, collections.Counter((m["rule"], m["layer"]) for m in read_report(path))))

    keys = sorted({key for _, counts in runs for key in counts}, key=lambda k: (k[0], layer_order(k[1])))
    names = [name for name, _ in runs]
    rows = [["rule", "layer"] + names]
    for rule, layer in keys:
        rows.append([rule, layer] + [str(counts.get((rule, layer), 0)) for _, counts in runs])
    rows.append(["total", ""] + [str(sum(counts.values())) for _, counts in runs])

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


def measure(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1:
        raise ReportError(f"{args.gds}: expected one top cell, found {len(top)}")
    top = top[0]
    dbu = layout.dbu
    grow = int(round(args.touch / dbu))
    window = int(round(args.window / dbu))

    markers = read_report(args.report)
    classes = collections.Counter()
    out = open(args.out, "w") if args.out else sys.stdout
    out.write("rule\tlayer\tbox\tsources\tpieces\tspace_um\trun_um\twidth_um\tclass\n")
    for marker in markers:
        layer = marker["layer"]
        if layer not in GDS_LAYERS:
            raise ReportError(f"no GDS layer for {layer}")
        index = layout.find_layer(GDS_LAYERS[layer], 0)
        if index is None:
            raise ReportError(f"{args.gds}: layer {layer} is missing")
        x1, y1, x2, y2 = (int(round(value / dbu)) for value in marker["box"])
        box = kdb.Box(x1, y1, x2, y2)
        metal = kdb.Region(top.begin_shapes_rec_touching(index, box.enlarged(window, window))).merged()
        pieces = metal.interacting(kdb.Region(box.enlarged(grow, grow)))

        # the space between separate pieces and the narrowest piece near the marker
        # two pieces: their space and run beside each other, seen in a small window
        gap = run = ""
        if pieces.count() == 2:
            local = box.enlarged(window // 2, window // 2)
            first, second = (kdb.Region(piece) & kdb.Region(local) for piece in pieces.each())
            a, b = first.bbox(), second.bbox()
            run_x = min(a.right, b.right) - max(a.left, b.left)
            run_y = min(a.top, b.top) - max(a.bottom, b.bottom)
            space_x, space_y = max(0, -run_x), max(0, -run_y)
            gap = f"{(space_x ** 2 + space_y ** 2) ** 0.5 * dbu:.4f}"
            run = f"{max(run_x, run_y) * dbu:.4f}"
        widths = [edge_pair.distance() for edge_pair in
                  pieces.width_check(window, False, kdb.Metrics.Projection)]
        width = f"{min(widths) * dbu:.4f}" if widths else ""

        if pieces.count() == 0:
            kind = "no metal"
        elif pieces.count() == 1:
            kind = "one piece"
        else:
            kind = "separate pieces"
        classes[(marker["rule"], layer, kind)] += 1
        out.write("\t".join([marker["rule"], layer, "%.4f %.4f %.4f %.4f" % marker["box"],
                             " ".join(marker["sources"]), str(pieces.count()), gap, run, width, kind]) + "\n")
    if args.out:
        out.close()
    for (rule, layer, kind), count in sorted(classes.items()):
        print(f"{rule}\t{layer}\t{kind}\t{count}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counts = commands.add_parser("tally")
    counts.add_argument("reports", nargs="+", metavar="NAME=REPORT")
    counts.add_argument("--out")
    reading = commands.add_parser("measure")
    reading.add_argument("--report", required=True)
    reading.add_argument("--gds", required=True)
    reading.add_argument("--out")
    reading.add_argument("--touch", type=float, default=0.001, help="um a piece may lie off the marker")
    reading.add_argument("--window", type=float, default=0.1, help="um searched around the marker")
    args = parser.parse_args()
    try:
        tally(args) if args.command == "tally" else measure(args)
    except (ReportError, OSError) as error:
        print(f"FAIL marker_counts: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
