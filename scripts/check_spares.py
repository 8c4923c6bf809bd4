#!/usr/bin/env python3
# Spare cells of a layout: usage check_spares.py LAYOUT.def --prefix spare_
#   --pitch UM --clusters N [--share-min 0.9] [--used LIST]
# A spare is a component whose name starts with the prefix. A cluster is the
# spares on the nets of a TIELO and a TIEHI whose names differ only in the last
# word (spare_3_5_tielo, spare_3_5_tiehi). The reach of a spare type is the farthest point of the
# standard-cell area (the core less the macros and their 2 um halos), sampled
# every 0.5 um, from the centre of the nearest spare of that type.
# After a metal-only change, LIST names the spares that it used (the first word
# of each line, # for comments). Those must be connected into the logic, every
# other spare is held to the rules of an unused one, and the reach counts the
# unused spares only.
import argparse
import collections
import math
import re
import sys

import numpy

import layout_def

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)x")
TIE_OUTPUT = {"H", "L"}
TIE_WORD = re.compile(r"_tie(lo|hi)$")
HALO = 2.0
SAMPLE = 0.5
ACCUMULATORS = re.compile(r"^u_reduce\.l[45]_sum_q")
PLACED_BY_HAND = ("FIXED", "FIRM")

# kinds every cluster holds, by master name
KINDS = [
    ("INV", r"^INVx"),
    ("BUF", r"^BUFx"),
    ("NAND2", r"^NAND2x"),
    ("NOR2", r"^NOR2x"),
    ("AOI22", r"^AOI22x"),
    ("OAI22", r"^OAI22x"),
    ("XOR2", r"^XOR2x"),
    ("AO/OA", r"^(AO|OA)\d+x"),
    ("scan flop", r"^SDFHx"),
    ("TIEHI", r"^TIEHIx"),
    ("TIELO", r"^TIELOx"),
]
# kinds that come in two drive strengths
TWO_DRIVES = ("INV", "BUF")


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return None


def drive_of(master):
    match = re.match(r"^[A-Z0-9]+?(x\w+?)_ASAP7", master)
    return match.group(1) if match else master


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        if condition:
            self.checks += 1
            print("ok   " + message)
        else:
            self.failures += 1
            print("FAIL " + message)


def some(names, count=4):
    names = sorted(names)
    if not names:
        return ""
    return " (%s%s)" % (", ".join(names[:count]), ", ..." if len(names) > count else "")


def reach(layout, core, spares_of_kind, keep_out, apart):
    """The farthest sampled point of the standard-cell area from a spare's centre,
    for each master, and the farthest points at least apart from each other."""
    units = layout.units
    xs = numpy.arange(core[0] / units + SAMPLE / 2, core[2] / units, SAMPLE)
    ys = numpy.arange(core[1] / units + SAMPLE / 2, core[3] / units, SAMPLE)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    inside = numpy.ones(grid_x.shape, dtype=bool)
    for x1, y1, x2, y2 in keep_out:
        inside &= ~((grid_x > x1) & (grid_x < x2) & (grid_y > y1) & (grid_y < y2))
    points_x = grid_x[inside]
    points_y = grid_y[inside]
    result = {}
    for master, names in spares_of_kind.items():
        centres = []
        for name in names:
            x1, y1, x2, y2 = layout.box(name)
            centres.append(((x1 + x2) / 2 / units, (y1 + y2) / 2 / units))
        nearest = numpy.full(points_x.shape, numpy.inf)
        for cx, cy in centres:
            numpy.minimum(nearest, numpy.hypot(points_x - cx, points_y - cy), out=nearest)
        order = numpy.argsort(-nearest)
        holes = []
        for index in order[:20000]:
            x, y = float(points_x[index]), float(points_y[index])
            if all(math.hypot(x - other_x, y - other_y) >= apart for _, other_x, other_y in holes):
                holes.append((float(nearest[index]), x, y))
                if len(holes) == 5:
                    break
        result[master] = holes
    return result, int(inside.sum())


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("layout")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--share-min", type=float, default=0.9)
    parser.add_argument("--used", default="")
    try:
        options = parser.parse_args()
        if not options.prefix or options.pitch <= 0 or options.clusters <= 0:
            raise SystemExit(2)
    except SystemExit:
        raise SystemExit("FAIL usage: check_spares.py LAYOUT.def --prefix spare_ --pitch UM --clusters N [--share-min 0.9] "
                         "[--used LIST]")

    layout = layout_def.Layout(options.layout)
    layout.with_lef(layout_def.kit_lef(1000))
    if layout.units != 1000:
        raise SystemExit("FAIL expected 1000 DEF units a micron, found %d" % layout.units)
    report = Report()
    units = layout.units
    core = layout.core()

    spares = {name: item for name, item in layout.components.items() if name.startswith(options.prefix)}
    used = set()
    if options.used:
        try:
            with open(options.used) as handle:
                for line in handle:
                    words = line.split("#")[0].split()
                    if words and words[0].startswith(options.prefix):
                        used.add(words[0])
        except OSError as error:
            raise SystemExit("FAIL list of used spares %s cannot be read: %s" % (options.used, error))
        if not used:
            raise SystemExit("FAIL %s names no spare" % options.used)
    logic = [item for item in layout.components.values()
             if not PHYSICAL.match(item.master) and not item.master.startswith("fakeram")]
    if not spares:
        print("FAIL no component named %s* in %s" % (options.prefix, options.layout))
        print("FAILED: no spare cells")
        sys.exit(1)

    # inventory
    by_master = collections.Counter(item.master for item in spares.values())
    area = {master: layout.sizes[master][0] * layout.sizes[master][1] for master in by_master}
    print("%-28s %6s %10s" % ("spare master", "count", "area um2"))
    for master in sorted(by_master):
        print("%-28s %6d %10.2f" % (master, by_master[master], by_master[master] * area[master]))
    spare_area = sum(by_master[master] * area[master] for master in by_master)
    logic_area = sum(layout.sizes[item.master][0] * layout.sizes[item.master][1] for item in logic)
    share = 100.0 * len(spares) / len(logic)
    print("info %d spares of %d placed standard cells without fill, tap and decap: %.2f%% of the cells, "
          "%.2f%% of their area (%.1f of %.1f um2)" % (
              len(spares), len(logic), share, 100.0 * spare_area / logic_area, spare_area, logic_area))
    unknown = sorted({item.master for item in spares.values() if kind_of(item.master) is None})
    report.expect(not unknown, "every spare of a known kind%s" % some(unknown))
    report.expect(share >= options.share_min,
                  "spares %.2f%% of the placed standard cells, at least %.2f%%" % (share, options.share_min))

    # placement status
    loose = [name for name, item in spares.items() if item.status not in PLACED_BY_HAND]
    report.expect(not loose, "%d of %d spares placed FIXED or FIRM%s" % (
        len(spares) - len(loose), len(spares), some("%s %s" % (name, spares[name].status) for name in loose)))
    if loose and any(spares[name].x is None for name in loose):
        print("FAILED: unplaced spares")
        sys.exit(1)

    # connections: every input from a spare tie, every output open
    directions = layout.directions
    tie_loads = collections.defaultdict(set)
    cluster_parent = {name: name for name in spares}

    def find(name):
        while cluster_parent[name] != name:
            cluster_parent[name] = cluster_parent[cluster_parent[name]]
            name = cluster_parent[name]
        return name

    untied = []
    driven = []
    clocked = []
    chained = []
    shared_ties = []
    for name, item in sorted(spares.items()):
        if name in used:
            continue
        for pin, direction in sorted(directions[item.master].items()):
            net_name = layout.net_of.get((name, pin))
            net = layout.nets.get(net_name)
            others = [(inst, other) for inst, other in net.pins if (inst, other) != (name, pin)] if net else []
            if TIE.match(item.master) and pin in TIE_OUTPUT:
                for inst, other in others:
                    if inst in spares and not TIE.match(spares[inst].master):
                        tie_loads[name].add(inst)
                        cluster_parent[find(inst)] = find(name)
                    else:
                        shared_ties.append("%s feeds %s/%s" % (name, inst, other))
                continue
            if direction == "OUTPUT":
                if others:
                    driven.append("%s/%s drives %s" % (name, pin, " ".join("%s/%s" % pair for pair in others[:3])))
                    if kind_of(item.master) == "scan flop" and any(other == "SI" for _, other in others):
                        chained.append(name)
                continue
            if direction != "INPUT":
                continue
            if net is not None and net.use == "CLOCK":
                clocked.append("%s/%s on %s" % (name, pin, net_name))
            sources = [(inst, other) for inst, other in others
                       if inst in spares and TIE.match(spares[inst].master) and other in TIE_OUTPUT]
            if len(sources) != 1 or any(inst == "PIN" or (inst not in spares) for inst, _ in others):
                untied.append("%s/%s on %s" % (name, pin, net_name or "no net"))
                fed = [directions[layout.components[inst].master].get(other) for inst, other in others
                       if inst in layout.components]
                if pin == "SI" and kind_of(item.master) == "scan flop" and "OUTPUT" in fed:
                    chained.append(name)

    # used spares: every pin on a net of the logic
    if options.used:
        missing = sorted(used - set(spares))
        report.expect(not missing, "%d used spares in the layout, %d not%s" % (
            len(used) - len(missing), len(missing), some(missing)))
        loose_pins = []
        for name in sorted(used & set(spares)):
            for pin, direction in sorted(directions[spares[name].master].items()):
                if direction not in ("INPUT", "OUTPUT"):
                    continue
                net = layout.nets.get(layout.net_of.get((name, pin)))
                others = [(inst, other) for inst, other in net.pins if inst != name] if net else []
                tied = any(inst in spares and TIE.match(spares[inst].master) for inst, _ in others)
                if not others or tied:
                    loose_pins.append("%s/%s" % (name, pin))
        report.expect(not loose_pins, "every pin of the %d used spares on a net of the logic, %d not%s" % (
            len(used), len(loose_pins), some(loose_pins)))

    report.expect(not untied, "every spare input tied to a spare TIEHI or TIELO, %d not%s" % (
        len(untied), some(untied)))
    report.expect(not driven, "every spare output open, %d not%s" % (len(driven), some(driven)))
    report.expect(not shared_ties, "spare ties feed spare inputs only, %d not%s" % (
        len(shared_ties), some(shared_ties)))

    # scan and clock
    flops = [name for name, item in spares.items() if kind_of(item.master) == "scan flop"]
    flop_pins = collections.Counter()
    for name in flops:
        for pin in ("CLK", "D", "SE", "SI"):
            net = layout.nets.get(layout.net_of.get((name, pin)))
            if net and any(inst in spares and TIE.match(spares[inst].master) for inst, _ in net.pins) and \
                    all(inst in spares for inst, _ in net.pins):
                flop_pins[pin] += 1
    report.expect(flops and all(flop_pins[pin] == len(flops) for pin in ("CLK", "D", "SE", "SI")),
                  "%d spare scan flops with CLK, D, SE and SI tied: %s" % (
                      len(flops), ", ".join("%s %d" % (pin, flop_pins[pin]) for pin in ("CLK", "D", "SE", "SI"))))
    report.expect(not chained, "no spare on a scan chain, %d on one%s" % (len(set(chained)), some(set(chained))))
    report.expect(not clocked, "no spare pin on a clock net, %d on one%s" % (len(clocked), some(clocked)))

    # clusters: the two halves of a pair of ties joined
    pair = {}
    for name in tie_loads:
        tag = TIE_WORD.sub("", name)
        if tag != name:
            if tag in pair:
                cluster_parent[find(name)] = find(pair[tag])
            else:
                pair[tag] = name
    # a used spare left its cluster's tie nets and joins the cluster by name
    for name in used & set(spares):
        match = re.match(r"^(.+)_(inv|buf|nand2|nor2)_x\d+$|^(.+)_(aoi22|oai22|xor2|ao22|sdfh)$", name)
        tag = match and (match.group(1) or match.group(3))
        tie = "%s_tielo" % tag if tag else None
        if tie not in spares:
            report.expect(False, "used spare %s belongs to a cluster with a tie %s" % (name, tie))
            continue
        cluster_parent[find(name)] = find(tie)
    clusters = collections.defaultdict(list)
    for name in spares:
        clusters[find(name)].append(name)
    incomplete = []
    spread = []
    for members in clusters.values():
        kinds = collections.defaultdict(set)
        for name in members:
            kind = kind_of(spares[name].master)
            if kind:
                kinds[kind].add(drive_of(spares[name].master))
        missing = [kind for kind, _ in KINDS if kind not in kinds]
        missing += ["second %s drive" % kind for kind in TWO_DRIVES if kind in kinds and len(kinds[kind]) < 2]
        label = min(members)
        if missing:
            incomplete.append("%s lacks %s" % (label, " ".join(missing)))
        boxes = [layout.box(name) for name in members]
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        far = max(math.hypot((box[0] + box[2]) / 2 - x, (box[1] + box[3]) / 2 - y) for box in boxes) / units
        spread.append((far, label))
    sizes = collections.Counter(len(members) for members in clusters.values())
    report.expect(len(clusters) == options.clusters, "%d clusters of spares, %d planned; cells a cluster: %s" % (
        len(clusters), options.clusters, ", ".join("%d x %d" % (count, size) for size, count in sorted(sizes.items()))))
    report.expect(not incomplete, "every cluster holds %s, with two drives of %s, %d do not%s" % (
        ", ".join(kind for kind, _ in KINDS), " and ".join(TWO_DRIVES), len(incomplete), some(incomplete, 3)))
    spread.sort()
    report.expect(spread[-1][0] <= options.pitch / 2,
                  "every spare within %.1f um (half the pitch) of its cluster's centre, farthest %.2f um in %s's" % (
                      options.pitch / 2, spread[-1][0], spread[-1][1]))

    # keep-out: macro halos and the running-sum accumulators
    macros = [name for name, item in layout.components.items() if item.master.startswith("fakeram")]
    keep_out = []
    for name in macros:
        x1, y1, x2, y2 = layout.box(name)
        keep_out.append((x1 / units - HALO, y1 / units - HALO, x2 / units + HALO, y2 / units + HALO))
    accumulators = [layout.box(name) for name in layout.components if ACCUMULATORS.match(name)]
    if not accumulators:
        report.expect(False, "accumulator registers u_reduce.l4_sum_q* and u_reduce.l5_sum_q* found")
        region = None
    else:
        region = (min(box[0] for box in accumulators), min(box[1] for box in accumulators),
                  max(box[2] for box in accumulators), max(box[3] for box in accumulators))
    in_halo = []
    in_region = []
    for name in spares:
        x1, y1, x2, y2 = [value / units for value in layout.box(name)]
        if any(x2 > a and x1 < c and y2 > b and y1 < d for a, b, c, d in keep_out):
            in_halo.append(name)
        if region and x2 * units > region[0] and x1 * units < region[2] and \
                y2 * units > region[1] and y1 * units < region[3]:
            in_region.append(name)
    report.expect(not in_halo, "no spare within the %.0f um macro halos%s" % (HALO, some(in_halo)))
    if region:
        report.expect(not in_region, "no spare among the %d accumulator registers (%.1f %.1f %.1f %.1f um)%s" % (
            len(accumulators), *[value / units for value in region], some(in_region)))

    # reach of each type over the standard-cell area
    spares_of_master = collections.defaultdict(list)
    for name, item in spares.items():
        if not TIE.match(item.master) and name not in used:
            spares_of_master[item.master].append(name)
    # On a full grid of pitch P no point is farther than P / sqrt(2) from a cluster,
    # and a cluster missing in the open leaves a point P from the next. The limit
    # lies between: a quarter above the grid's own figure, for clusters moved off
    # their points by rows, taps and halos, and still below P.
    limit = options.pitch / math.sqrt(2) * 1.25
    # With used spares, a type that a cluster lost is served by the next cluster,
    # as from a grid point left out: the bound takes the same quarter over one pitch.
    if used:
        limit = options.pitch * 1.25
    holes, points = reach(layout, core, spares_of_master, keep_out, options.pitch)
    print("info reach sampled at %d points every %.1f um over the core less the macros and their halos" % (
        points, SAMPLE))
    print("%-28s %6s %9s  %s" % ("spare master", "count", "reach um", "farthest point um"))
    for master in sorted(holes):
        distance, x, y = holes[master][0]
        print("%-28s %6d %9.2f  %.1f %.1f" % (master, len(spares_of_master[master]), distance, x, y))
    worst = max(holes, key=lambda master: holes[master][0][0])
    distance, x, y = holes[worst][0]
    print("info farthest points from a %s at least %.0f um apart: %s" % (worst, options.pitch, ", ".join(
        "%.1f um at %.1f %.1f" % hole for hole in holes[worst])))
    if used:
        report.expect(distance <= limit,
                      "every type of unused spare within %.2f um of every point, farthest %.2f um (%s, at %.1f %.1f um); "
                      "the limit is a quarter above the %g um pitch" % (limit, distance, worst, x, y, options.pitch))
    else:
        report.expect(distance <= limit,
                      "every spare type within %.2f um of every point, farthest %.2f um (%s, at %.1f %.1f um); "
                      "the limit is a quarter above %.2f um, the half diagonal of a %g um grid" % (
                          limit, distance, worst, x, y, options.pitch / math.sqrt(2), options.pitch))

    print("%s: %d of %d checks failed" % ("FAILED" if report.failures else "PASSED",
                                          report.failures, report.failures + report.checks))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
