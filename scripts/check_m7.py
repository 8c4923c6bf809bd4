#!/usr/bin/env python3
# M7 reservation on a DEF: usage check_m7.py FINAL.def
# Every third M7 track (x = 0.016 + 0.064 n um from the die's left edge, n divisible
# by 3) belongs to the buses routed over the block. No shape of the block on M7 may
# come within 0.048 um of such a centre line, and every M7 shape must be one
# minimum-width (0.032 um) rectangle centred on a free track.
import os
import re
import sys

import klayout.db as db

TRACK_OFFSET = 16
TRACK_PITCH = 64
RESERVED_EVERY = 3
WIDTH = 32
KEEP_OUT = 48


def die_left(def_path):
    with open(def_path) as handle:
        text = handle.read(1 << 20)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit("FAIL no UNITS or DIEAREA in %s" % def_path)
    return int(units.group(1)), int(die.group(1)), int(die.group(3))


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        raise SystemExit("FAIL usage: check_m7.py FINAL.def")
    def_path = sys.argv[1]
    def_units, x0, x1 = die_left(def_path)
    if def_units != 1000:
        raise SystemExit("FAIL expected 1000 DEF units a micron, found %d" % def_units)

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_64x256.lef")]
    config.read_lef_with_def = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_pin_names = False
    config.produce_net_names = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    layers = [info for info in layout.layer_infos()
              if info.name == "M7" or info.name.startswith("M7.")]
    if not layers:
        raise SystemExit("FAIL no M7 layer in %s" % def_path)

    shapes = 0
    faults = []
    for info in layers:
        index = layout.layer(info)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.bbox().transformed(iterator.trans())
            shapes += 1
            where = "%s at %.3f %.3f" % (info.name, box.left / 1000.0, box.bottom / 1000.0)
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())
                    or shape.is_path()):
                faults.append("%s is not a rectangle" % where)
            left = box.left - x0
            right = box.right - x0
            centre = left + right
            first = (left - KEEP_OUT - TRACK_OFFSET) // (TRACK_PITCH * RESERVED_EVERY)
            last = (right + KEEP_OUT - TRACK_OFFSET) // (TRACK_PITCH * RESERVED_EVERY) + 1
            for index_reserved in range(first, last + 1):
                line = TRACK_OFFSET + index_reserved * TRACK_PITCH * RESERVED_EVERY
                distance = max(left - line, line - right)
                if distance < KEEP_OUT:
                    faults.append("%s is %.3f um from reserved track x %.3f" % (
                        where, distance / 1000.0, (line + x0) / 1000.0))
            if right - left != WIDTH:
                faults.append("%s is %.3f um wide" % (where, (right - left) / 1000.0))
            elif centre % 2 or (centre // 2 - TRACK_OFFSET) % TRACK_PITCH:
                faults.append("%s is off the M7 tracks" % where)
            elif ((centre // 2 - TRACK_OFFSET) // TRACK_PITCH) % RESERVED_EVERY == 0:
                faults.append("%s lies on a reserved track" % where)
            iterator.next()

    if shapes == 0:
        raise SystemExit("FAIL no M7 shapes read from %s" % def_path)
    pitch = TRACK_PITCH * RESERVED_EVERY
    reserved = (x1 - x0 - TRACK_OFFSET) // pitch + 1
    print("layout: %s, die x %.3f to %.3f um" % (def_path, x0 / 1000.0, x1 / 1000.0))
    print("reserved tracks: %d, at x = %.3f + %.3f + %.3f m um (every third M7 track)" % (
        reserved, x0 / 1000.0, TRACK_OFFSET / 1000.0, pitch / 1000.0))
    print("rule: each M7 shape a %.3f um wide rectangle centred on a free M7 track, "
          "none within %.3f um of a reserved track's centre line" % (WIDTH / 1000.0, KEEP_OUT / 1000.0))
    for fault in faults[:20]:
        print("FAIL", fault)
    print("%s: %d M7 shapes, %d faults" % ("FAILED" if faults else "PASSED", shapes, len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
