import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from marker_counts import read_report  # noqa: E402

# the same DEF that the rule check read, in a fresh session
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["MIPGEN_MARKERS_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def net_rects(net, layer_name):
    rects = []
    wire = net.getWire()
    if wire is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                x, y = piece.point.x(), piece.point.y()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == layer_name:
                        rects.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif shape.getTechLayer().getName() == layer_name:
                rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return rects


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pieces_at(rects, box):
    # rectangles joined by overlap or abutment, then the groups that reach the box
    parent = list(range(len(rects)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(rects)):
        for j in range(i + 1, len(rects)):
            if touches(rects[i], rects[j]):
                parent[root(i)] = root(j)
    return len({root(i) for i, rect in enumerate(rects) if touches(rect, box)})


def covered(rects, box):
    xs = sorted({box[0], box[2]} | {v for r in rects for v in (r[0], r[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for r in rects for v in (r[1], r[3]) if box[1] < v < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


window = int(0.1 * dbu)
with open(os.environ["MIPGEN_MARKERS_SHAPES"], "w") as out:
    out.write("rule\tlayer\tbox\tsources\tnet_pieces\tcovered\n")
    for marker in read_report(os.environ["MIPGEN_MARKERS_REPORT"]):
        box = [int(round(value * dbu)) for value in marker["box"]]
        # a line marker is read one unit wide
        if box[0] == box[2]:
            box[0] -= 1
            box[2] += 1
        if box[1] == box[3]:
            box[1] -= 1
            box[3] += 1
        near = (box[0] - window, box[1] - window, box[2] + window, box[3] + window)
        rects = []
        for source in marker["sources"]:
            if source.startswith("net:"):
                net = block.findNet(source[4:])
                if net is None:
                    raise SystemExit(f"FAIL marker_shapes: net {source[4:]} is not in the DEF")
                rects += [rect for rect in net_rects(net, marker["layer"]) if touches(rect, near)]
        inner = (box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1)
        out.write("\t".join([marker["rule"], marker["layer"], "%.4f %.4f %.4f %.4f" % marker["box"],
                             " ".join(marker["sources"]), str(pieces_at(rects, box)),
                             "yes" if rects and covered(rects, inner) else "no"]) + "\n")
print("markers: shapes read")
