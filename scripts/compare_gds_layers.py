#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block.

usage: compare_gds_layers.py BASE.gds NEW.gds --layers KIT.lyp [--allow M1,V1,...] [--out FILE]

A layer has changed when a shape on it differs in any cell, or when an instance
is added to or removed from a cell that holds shapes on it (the router's via
cells and the standard cells). Layers are named by the kit's layer properties.
With --allow, a change on any other layer fails.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"^(\d+)/(\d+)@", source)
        words = name.split()
        if match and len(words) >= 4:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:4] + words[4:]).replace(" drawing", "")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit("FAIL %s cannot be read: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("FAIL %s has %d top cells" % (path, len(tops)))
    shapes = {}
    instances = {}
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found = sorted(shape.to_s() for shape in cell.shapes(index).each())
            if found:
                shapes[(cell.name, info.layer, info.datatype)] = found
        instances[cell.name] = collections.Counter(
            "%s %s %s" % (layout.cell(inst.cell_index).name, inst.trans, inst.is_regular_array() and
                          (inst.a, inst.b, inst.na, inst.nb)) for inst in cell.each_inst())
    layers_of = collections.defaultdict(set)
    for cell, layer, datatype in shapes:
        layers_of[cell].add((layer, datatype))
    return tops[0].name, shapes, instances, layers_of


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--allow", default="")
    parser.add_argument("--out")
    try:
        options = parser.parse_args()
    except SystemExit:
        raise SystemExit("FAIL usage: compare_gds_layers.py BASE.gds NEW.gds --layers KIT.lyp [--allow M1,V1] [--out FILE]")
    names = layer_names(options.layers)
    if not names:
        raise SystemExit("FAIL no layer names in %s" % options.layers)
    base_top, base_shapes, base_instances, base_layers = read(options.base)
    new_top, new_shapes, new_instances, new_layers = read(options.new)
    if base_top != new_top:
        raise SystemExit("FAIL top cells %s and %s differ" % (base_top, new_top))

    counts = collections.defaultdict(lambda: [0, 0, 0, 0])
    for key in set(base_shapes) | set(new_shapes):
        before = collections.Counter(base_shapes.get(key, []))
        after = collections.Counter(new_shapes.get(key, []))
        layer = key[1:]
        counts[layer][0] += sum(before.values())
        counts[layer][1] += sum(after.values())
        counts[layer][2] += sum((after - before).values())
        counts[layer][3] += sum((before - after).values())

    # instances added or removed count on every layer of their cell, flattened
    def flat_layers(cell, layers_of, instances, seen=None):
        seen = seen if seen is not None else set()
        if cell in seen:
            return set()
        seen.add(cell)
        found = set(layers_of.get(cell, ()))
        for child in instances.get(cell, {}):
            found |= flat_layers(child.split()[0], layers_of, instances, seen)
        return found

    moved = collections.Counter()
    for cell in set(base_instances) | set(new_instances):
        before = base_instances.get(cell, collections.Counter())
        after = new_instances.get(cell, collections.Counter())
        for change in (after - before, before - after):
            for key, number in change.items():
                child = key.split()[0]
                layers = flat_layers(child, new_layers if change is after else base_layers,
                                     new_instances if change is after else base_instances)
                for layer in layers:
                    moved[layer] += number

    allowed = {name for name in options.allow.split(",") if name}
    lines = ["%-6s %-14s %10s %10s %8s %8s %10s %s" % ("layer", "name", "base", "new", "added", "removed",
                                                        "instances", "verdict")]
    changed = []
    outside = []
    for layer in sorted(set(counts) | set(moved)):
        base, new, added, removed = counts[layer]
        name = names.get(layer, "unnamed")
        differs = added or removed or moved[layer]
        if differs:
            changed.append(name)
            if allowed and name not in allowed:
                outside.append(name)
        lines.append("%-6s %-14s %10d %10d %8d %8d %10d %s" % (
            "%d/%d" % layer, name, base, new, added, removed, moved[layer], "changed" if differs else "same"))
    lines.append("masks cut again: %s" % (" ".join(changed) or "none"))
    if allowed:
        lines.append("%s: %s" % ("FAIL changes outside " + ",".join(sorted(allowed)) if outside else "ok",
                                 " ".join(outside) or "every change on an allowed layer"))
    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
