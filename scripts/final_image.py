#!/usr/bin/env python3
"""Picture of the final layout for the README.

usage: final_image.py FINAL.gds FINAL.def OUT.png [WIDTH]

Draws the GDS's active layer of the standard cells, without the fill, decap and
tap cells, so that the logic shows against the free rows, and the memories as
named boxes (their GDS cells are empty stubs, so box and name come from the
DEF). Routing is left out: at this size it would cover everything.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ACTIVE = (11, 0)
# fill, decap and taps, and the memories' empty GDS stubs, whose frames the
# viewer would label
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")


def macros_of(def_path, lef_dir):
    sizes = {}
    for name in ("fakeram_256x64.lef", "fakeram7_64x256.lef"):
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000
    found = []
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                found.append((match.group(1), db.DBox(x, y, x + width, y + height)))
    if len(found) != 8:
        raise SystemExit("FAIL expected 8 memories in %s, found %d" % (def_path, len(found)))
    return found


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("FAIL usage: final_image.py FINAL.gds FINAL.def OUT.png [WIDTH]")
    gds, def_path, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 720
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    macros = macros_of(def_path, lef_dir)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    layout = db.Layout(True)
    layout.read(gds)
    top = layout.top_cell()
    removed = 0
    for instance in list(top.each_inst()):
        if SKIPPED.match(instance.cell.name):
            instance.delete()
            removed += 1
    die = top.dbbox()
    # labels of the GDS itself (net names inside some cells) stay out
    for cell in layout.each_cell():
        for layer_index in layout.layer_indexes():
            shapes = cell.shapes(layer_index)
            for shape in list(shapes.each(db.Shapes.STexts)):
                shapes.erase(shape)

    macro_layer = layout.layer(1000, 0)
    text_layer = layout.layer(1001, 0)
    die_layer = layout.layer(1002, 0)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        short = name.replace("u_crosstile.", "").replace("u_stage_write.", "").replace(".u_macro", "")
        lines = short.rsplit("_", 2)
        lines = [lines[0], "_".join(lines[1:])] if short.startswith("u_psum") else [short]
        for line_index, line in enumerate(lines):
            offset = (len(lines) / 2.0 - line_index - 0.5) * 5.0
            text = db.DText(line, db.DTrans(box.center().x, box.center().y + offset))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
    top.shapes(die_layer).insert(die)
    view.show_layout(layout, False)

    view.clear_layers()
    for (layer, datatype), fill, frame, dither in (
            (ACTIVE, 0x3D6FB6, 0x3D6FB6, 0),
            ((1000, 0), 0xD9D9D9, 0x404040, 0),
            ((1002, 0), 0xFFFFFF, 0x000000, 1),
            ((1001, 0), 0x000000, 0x000000, 0)):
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
    print("final_image: %d fill, decap and tap cells left out, %d memories named, written %s (%d x %d)"
          % (removed, len(macros), png, width, height))


if __name__ == "__main__":
    main()
