#!/usr/bin/env python3
"""Picture of a placed or routed DEF with each unit in its own color.

usage: unit_image.py LAYOUT.def OUT.png [WIDTH]

Synthesis is flat, so only registers keep the name of the unit that holds them
(u_reduce.l4_sum_q[3] and so on). Every other logic cell takes the unit of the
nearest named cell through the nets, counted in nets crossed; nets of more than
MAX_FANOUT pins (clocks, resets, enables) are not followed. Clock tree and scan
enable buffers are drawn in gray, taps and fill cells not at all. Each memory is
named with its instance.
"""
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MAX_FANOUT = 16

# unit groups of the floorplan, by the first level of the instance name
GROUPS = [
    ("tile_in", ("u_tile_in",), 0xE6194B),
    ("unpack, decode", ("u_unpack",), 0xF58231),
    ("lane_sum", ("u_lane_sum",), 0xFFE119),
    ("reduce", ("u_reduce",), 0x3CB44B),
    ("normalize, encode", ("u_encode",), 0x42D4F4),
    ("crosstile", ("u_crosstile",), 0x4363D8),
    ("stage_write", ("u_stage_write",), 0x911EB4),
    ("drain, mip_out", ("u_drain", "u_mip_out"), 0xF032E6),
    ("apb_regs, cfg_core, synchronizers", ("u_apb_regs", "u_cfg_core", "u_reset_sync_core",
                                           "u_reset_sync_apb"), 0x800000),
]
TREE = ("clock and scan enable trees", 0x808080)
MACRO_COLOR = 0x404040
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TREE_NAME = re.compile(r"^(clkbuf|scan_en_(root|branch|leaf))")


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


def read_def(path):
    units = 1000
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                elif re.match(r"^COMPONENTS \d+", stripped):
                    section = "COMPONENTS"
                elif re.match(r"^NETS \d+", stripped):
                    section = "NETS"
                continue
            if stripped == "END " + section:
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 statement)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            else:
                pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
                names = [pin.replace("\\", "") for pin in pins if pin != "PIN"]
                if 1 < len(names) <= MAX_FANOUT:
                    nets.append(names)
            statement = ""
    if die is None or not components:
        raise SystemExit("FAIL %s has no DIEAREA or no placed components" % path)
    return units, die, components, nets


def group_of(name):
    top = name.split(".")[0]
    for index, (_, prefixes, _) in enumerate(GROUPS):
        if top in prefixes:
            return index
    return None


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("FAIL usage: unit_image.py LAYOUT.def OUT.png [WIDTH]")
    def_path, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1200
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_64x256.lef")])
    units, die, components, nets = read_def(def_path)

    # labels: registers by name, the rest by the nearest labelled cell
    label = {}
    macros = []
    for name, (master, _, _, _) in components.items():
        if master not in sizes:
            raise SystemExit("FAIL %s has no size in the LEFs" % master)
        if SKIPPED.match(master):
            continue
        if master.startswith("fakeram"):
            macros.append(name)
        elif TREE_NAME.match(name):
            label[name] = "tree"
        else:
            group = group_of(name)
            if group is not None:
                label[name] = group
    neighbours = collections.defaultdict(list)
    for pins in nets:
        for pin in pins:
            neighbours[pin].append(pins)
    queue = collections.deque(name for name, group in label.items() if group != "tree")
    while queue:
        name = queue.popleft()
        for pins in neighbours[name]:
            for other in pins:
                if other not in label and other in components and not SKIPPED.match(components[other][0]) \
                        and not components[other][0].startswith("fakeram"):
                    label[other] = label[name]
                    queue.append(other)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("mipgen_units")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    tree_layer = layout.layer(20, 0)
    other_layer = layout.layer(21, 0)
    macro_layer = layout.layer(30, 0)
    text_layer = layout.layer(31, 0)
    die_layer = layout.layer(40, 0)
    counts = collections.Counter()
    for name, (master, x, y, _) in components.items():
        if SKIPPED.match(master) or name in macros:
            continue
        w, h = sizes[master]
        box = db.Box(x, y, x + round(w * units), y + round(h * units))
        group = label.get(name)
        if group == "tree":
            top.shapes(tree_layer).insert(box)
            counts["tree"] += 1
        elif group is None:
            top.shapes(other_layer).insert(box)
            counts["none"] += 1
        else:
            top.shapes(layers[group]).insert(box)
            counts[group] += 1
    for name in macros:
        master, x, y, orient = components[name]
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + round(w * units), y + round(h * units))
        top.shapes(macro_layer).insert(box)
        short = name.replace("u_crosstile.", "").replace("u_stage_write.", "").replace(".u_macro", "")
        # the instance name on two lines, which fit the narrow memories
        lines = short.rsplit("_", 2)
        lines = [lines[0], "_".join(lines[1:])] if short.startswith("u_psum") else [short]
        for line_index, line in enumerate(lines):
            offset = round((len(lines) / 2.0 - line_index - 0.5) * 4 * units)
            text = db.Text(line, db.Trans(box.center().x, box.center().y + offset))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)
    top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))

    # legend below the die
    row = round(4.5 * units)
    x0 = die[0]
    y0 = die[1] - round(6 * units)
    entries = [(title, layers[index], GROUPS[index][2]) for index, (title, _, _) in enumerate(GROUPS)]
    entries.append((TREE[0], tree_layer, TREE[1]))
    if counts["none"]:
        entries.append(("not reached from a register", other_layer, 0xC0C0C0))
    columns = 3
    column_width = (die[2] - die[0]) // columns
    for index, (title, layer, _) in enumerate(entries):
        x = x0 + (index % columns) * column_width
        y = y0 - (index // columns) * row
        top.shapes(layer).insert(db.Box(x, y, x + round(3 * units), y + round(3 * units)))
        legend = db.Text(title, db.Trans(x + round(4 * units), y + round(1.5 * units)))
        legend.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(legend)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "2.6")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    handle = view.cellview(index)
    handle.layout().assign(layout)
    handle.cell = handle.layout().top_cell()

    def style(layer, color, frame, fill=True, dither=0, width=1):
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = "%d/%d@1" % (info.layer, info.datatype)
        props.fill_color = color
        props.frame_color = frame
        props.dither_pattern = dither if fill else 1
        props.width = width
        view.insert_layer(view.end_layers(), props)

    for index, (_, _, color) in enumerate(GROUPS):
        style(layers[index], color, color)
    style(tree_layer, TREE[1], TREE[1])
    style(other_layer, 0xC0C0C0, 0xC0C0C0)
    style(macro_layer, 0xE8E8E8, MACRO_COLOR, dither=0, width=2)
    style(die_layer, 0xFFFFFF, 0x000000, fill=False, width=2)
    style(text_layer, 0x000000, 0x000000)
    view.max_hier()
    box = db.DBox(die[0] / units - 2, y0 / units - (len(entries) // columns) * row / units - 2,
                  die[2] / units + 2, die[3] / units + 2)
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(png, width, height)
    for index, (title, _, _) in enumerate(GROUPS):
        print("unit_image: %-36s %6d cells" % (title, counts[index]))
    print("unit_image: %-36s %6d cells" % (TREE[0], counts["tree"]))
    print("unit_image: %-36s %6d cells" % ("not reached from a register", counts["none"]))
    print("unit_image: %d memories named, written %s (%d x %d)" % (len(macros), png, width, height))


if __name__ == "__main__":
    main()
