#!/usr/bin/env python3
"""Picture of the final layout with the spare cells marked.

usage: spare_image.py FINAL.gds FINAL.def OUT.png [WIDTH]
"""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ACTIVE = (11, 0)
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(.+)_(inv_x[24]|buf_x[24]|nand2_x[12]|nor2_x[12]|aoi22|oai22|xor2|ao22|sdfh|tiehi|tielo)$")
METAL_REVISION = re.compile(r"^(metal_revision_\d_opposite|u_apb_regs\.g_metal_revision\\?\[\d\\?\]\.u_bit\.g_low\.u_tie)$")
# smallest marker, so that a cluster shows at the picture's scale
MARKER = 3.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = None
    clusters = collections.defaultdict(list)
    ties = []
    macros = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if units is None:
                raise SystemExit("FAIL %s: components before UNITS" % path)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master not in sizes:
                if SPARE.match(name) or METAL_REVISION.match(name) or master.startswith("fakeram"):
                    raise SystemExit("FAIL %s: no size for %s of %s" % (path, master, name))
                continue
            width, height = sizes[master]
            box = db.DBox(x, y, x + width, y + height)
            if master.startswith("fakeram"):
                macros.append((name, box))
            elif SPARE.match(name):
                clusters[SPARE.match(name).group(1)].append(box)
            elif METAL_REVISION.match(name):
                ties.append(box)
    return clusters, ties, macros


def bounds(boxes, minimum):
    box = db.DBox()
    for item in boxes:
        box += item
    grow_x = max(0.0, (minimum - box.width()) / 2)
    grow_y = max(0.0, (minimum - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("FAIL usage: spare_image.py FINAL.gds FINAL.def OUT.png [WIDTH]")
    gds, def_path, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 720
    for path in (gds, def_path):
        if not os.path.isfile(path):
            raise SystemExit("FAIL %s is missing" % path)

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in
                       ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                        "fakeram_256x64.lef", "fakeram7_64x256.lef")])
    clusters, ties, macros = read_def(def_path, sizes)
    if not clusters:
        raise SystemExit("FAIL no spare cells in %s" % def_path)
    if len(macros) != 8:
        raise SystemExit("FAIL expected 8 memories in %s, found %d" % (def_path, len(macros)))

    layout = db.Layout(True)
    layout.read(gds)
    top = layout.top_cell()
    for instance in list(top.each_inst()):
        if SKIPPED.match(instance.cell.name):
            instance.delete()
    die = top.dbbox()
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            shapes = cell.shapes(layer_index)
            for shape in list(shapes.each(db.Shapes.STexts)):
                shapes.erase(shape)

    # grid clusters are named by row and column, those added for reach by number,
    # the others by the unit beside them
    macro_layer = layout.layer(1000, 0)
    grid_layer = layout.layer(1001, 0)
    unit_layer = layout.layer(1002, 0)
    tie_layer = layout.layer(1003, 0)
    text_layer = layout.layer(1004, 0)
    die_layer = layout.layer(1005, 0)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
    units = 0
    for tag, boxes in sorted(clusters.items()):
        marker = bounds(boxes, MARKER)
        if re.match(r"^\d+_\d+$", tag):
            top.shapes(grid_layer).insert(marker)
        elif tag.startswith("reach_"):
            top.shapes(unit_layer).insert(marker)
        else:
            units += 1
            top.shapes(unit_layer).insert(marker)
            text = db.DText(tag, db.DTrans(marker.right + 1.0, marker.center().y))
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
    if ties:
        top.shapes(tie_layer).insert(bounds(ties, MARKER))
    top.shapes(die_layer).insert(die)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for (layer, datatype), fill, frame, dither in (
            (ACTIVE, 0xB8C7DE, 0xB8C7DE, 0),
            ((1000, 0), 0xD9D9D9, 0x404040, 0),
            ((1001, 0), 0xD62728, 0x7F0000, 0),
            ((1002, 0), 0xFF7F0E, 0x7F3F00, 0),
            ((1003, 0), 0x2CA02C, 0x005000, 0),
            ((1005, 0), 0xFFFFFF, 0x000000, 1),
            ((1004, 0), 0x000000, 0x000000, 0)):
        props = lay.LayerPropertiesNode()
        props.source = "%d/%d@1" % (layer, datatype)
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1 if dither == 0 else 2
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(1.0, 1.0))
    height = round(width * (die.height() + 2) / (die.width() + 2))
    view.save_image(png, width, height)
    cells = sum(len(boxes) for boxes in clusters.values())
    print("spare_image: %d spare cells in %d clusters (%d beside units, labelled) red and orange, %d metal-revision "
          "ties and opposites green, written %s (%d x %d)"
          % (cells, len(clusters), units, len(ties), png, width, height))


if __name__ == "__main__":
    main()
