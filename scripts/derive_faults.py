#!/usr/bin/env python3
# A faulty copy of a good netlist, DEF or LEF for the self-tests of the layout
# and release checks: usage derive_faults.py FAULT IN OUT, one fault of those
# listed in FAULTS
import json
import math
import re
import sys

TIE = "fault_tie_low"


def tie_enable(text, master, nth, what):
    """Ties the SE pin of the nth instance of a master low."""
    found = [match for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M)
             if re.match(master, match.group(1)) and ".SE(" in match.group(3)]
    if len(found) < nth:
        raise SystemExit("FAIL fewer than %d %ss" % (nth, what))
    match = found[nth - 1]
    body = re.sub(r"\.SE\([^)]*\)", ".SE(%s)" % TIE, match.group(3))
    start, end = match.span(3)
    print("%s: SE of %s tied low" % (what, match.group(2)))
    text = text[:start] + body + text[end:]
    return add_before_end(text, "  wire %s;\n  TIELOx1_ASAP7_75t_L fault_tie_cell (.L(%s));\n" % (TIE, TIE))


def add_before_end(text, lines):
    index = text.rindex("endmodule")
    return text[:index] + lines + text[index:]


# in shift a scan flop with SE low takes its functional input, which the
# structure trace does not look at, so only the simulation can see it
def scan_enable(text):
    return tie_enable(text, r"SDFH", 1000, "scan flop")


def gate_enable(text):
    return tie_enable(text, r"ICG", 1, "clock gate")


# an SRAM output is X until the SRAM is first read
def control_x(text):
    drivers = re.findall(r"\.\w+\(tile_tready\)", text)
    if len(drivers) != 1:
        raise SystemExit("FAIL expected one pin on tile_tready, found %d" % len(drivers))
    sram = re.search(r"fakeram7_64x256\s+(\\\S+|\w+)\s*\(\s*\.rd_out\(\{\s*(\\\S+|\w+)", text)
    if not sram:
        raise SystemExit("FAIL no staging SRAM output found")
    text = text.replace(drivers[0], drivers[0].replace("(tile_tready)", "(fault_cut)"))
    print("tile_tready: driven from %s rd_out, its own driver cut" % sram.group(1))
    return add_before_end(text, "  wire fault_cut;\n  assign tile_tready = %s%s;\n" % (
        sram.group(2), " " if sram.group(2).startswith("\\") else ""))


def section(text, name):
    match = re.search(r"^%s\s+(\d+)\s*;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL no %s section" % name)
    return match


def replace_section(text, match, name, entries):
    body = "".join(entries)
    count = sum(1 for entry in entries if entry.strip())
    return text[:match.start()] + "%s %d ;\n%s" % (name, count, body) + text[match.end(2):]


# the core is the rows' extent, so half the rows is half the core
def core_rows(text):
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*$", text, re.M)
    if not rows:
        raise SystemExit("FAIL no ROW statements")
    middle = (min(map(int, rows)) + max(map(int, rows))) // 2
    kept = []
    removed = 0
    for line in text.split("\n"):
        match = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)
        if match and int(match.group(1)) > middle:
            removed += 1
            continue
        kept.append(line)
    print("rows: %d of %d removed" % (removed, len(rows)))
    return "\n".join(kept)


# the outline before the die was made 1.6:1: a 1.6:1 core with its margins,
# 224.856 x 141.480 um, 1.589:1
def old_outline(text):
    match = re.search(r"^DIEAREA .*;$", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match or not units:
        raise SystemExit("FAIL no DIEAREA or UNITS statement")
    scale = int(units.group(1))
    width, height = round(224.856 * scale), round(141.480 * scale)
    print("die: %s replaced by ( 0 0 ) ( %d %d )" % (match.group(0), width, height))
    return text[:match.start()] + "DIEAREA ( 0 0 ) ( %d %d ) ;" % (width, height) + text[match.end():]


def def_units(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("FAIL no UNITS statement")
    return int(units.group(1))


# the first partial-sum memory one site (0.054 um) west of its place
def macro_moved(text):
    units = def_units(text)
    match = re.search(r"^\s*- (\S+) fakeram_256x64 \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \) \S+ ;", text, re.M)
    if not match:
        raise SystemExit("FAIL no placed partial-sum memory")
    x = int(match.group(2))
    moved = x - round(0.054 * units)
    print("macro: %s moved from x %.3f to %.3f um" % (match.group(1), x / units, moved / units))
    return text[:match.start(2)] + str(moved) + text[match.end(2):]


# tile_tdata[0] 0.048 um lower on the west edge
def pin_moved(text):
    units = def_units(text)
    match = re.search(r"^\s*- tile_tdata\[0\] \+ NET [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text, re.M)
    if not match:
        raise SystemExit("FAIL no placed pin tile_tdata[0]")
    y = int(match.group(1))
    moved = y - round(0.048 * units)
    print("pin: tile_tdata[0] moved from y %.3f to %.3f um" % (y / units, moved / units))
    return text[:match.start(1)] + str(moved) + text[match.end(1):]


def components(text):
    match = section(text, "COMPONENTS")
    entries = re.findall(r"[^;]*;\n?", match.group(2))
    return match, entries


# twelve buffers before the clock pin of the register behind tile_tdata[0]
def clock_delay(text):
    component_match, component_entries = components(text)
    masters = {}
    location = {}
    for entry in component_entries:
        words = entry.split()
        if len(words) > 2:
            masters[words[1]] = words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if placed:
                location[words[1]] = placed.groups()

    net_match = section(text, "NETS")
    net_entries = re.findall(r"[^;]*;\n?", net_match.group(2))
    pins_of = [re.findall(r"\( (\S+) (\S+) \)", entry) for entry in net_entries]

    # the first register behind tile_tdata[0], through buffers
    def net_with(inst, pin):
        for index, pins in enumerate(pins_of):
            if (inst, pin) in pins:
                return index
        return None

    pending = [net_with("PIN", "tile_tdata[0]")]
    flop = None
    for _ in range(8):
        following = []
        for index in pending:
            if index is None:
                continue
            for inst, pin in pins_of[index]:
                master = masters.get(inst, "")
                if master.startswith(("SDFH", "DFF")) and pin == "D" and flop is None:
                    flop = inst
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    following.append(net_with(inst, "Y"))
        if flop is not None:
            break
        pending = following
    if flop is None:
        raise SystemExit("FAIL no register found behind tile_tdata[0]")
    clock_index = net_with(flop, "CLK")
    if clock_index is None:
        raise SystemExit("FAIL no clock net on %s" % flop)

    x, y = location.get(flop, ("0", "0"))
    vt = masters[flop].rsplit("_", 1)[1]
    count = 12
    names = ["fault_clock_buffer_%d" % i for i in range(count)]
    for name in names:
        component_entries.append("    - %s BUFx2_ASAP7_75t_%s + PLACED ( %s %s ) N ;\n" % (name, vt, x, y))

    net_entries[clock_index] = net_entries[clock_index].replace(
        "( %s CLK )" % flop, "( %s A )" % names[0], 1)
    for i in range(count):
        load = "( %s A )" % names[i + 1] if i + 1 < count else "( %s CLK )" % flop
        net_entries.append("    - fault_clock_net_%d ( %s Y ) %s + USE CLOCK ;\n" % (i, names[i], load))
    print("clock: %d buffers before %s/CLK" % (count, flop))

    text = replace_section(text, net_match, "NETS", net_entries)
    component_match, _ = components(text)
    return replace_section(text, component_match, "COMPONENTS", component_entries)


# every other LVT logic cell made SLVT
def slvt_share(text):
    match, entries = components(text)
    changed = 0
    logic = 0
    for index, entry in enumerate(entries):
        words = entry.split()
        if len(words) < 3 or re.match(r"(TAPCELL|FILLER|DECAP)", words[2]):
            continue
        if not words[2].endswith("_ASAP7_75t_L"):
            continue
        logic += 1
        if logic % 2:
            entries[index] = entry.replace(" %s " % words[2], " %sSL " % words[2][:-1], 1)
            changed += 1
    print("slvt: %d LVT cells renamed to SLVT" % changed)
    return replace_section(text, match, "COMPONENTS", entries)


# a supply wire on the first reserved M7 track
def m7_track(text):
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    match = re.search(r"^(\s+- VDD .*?\n\s+\+ ROUTED [^\n]*\n)", section(text, "SPECIALNETS").group(2), re.M | re.S)
    if not die or not match:
        raise SystemExit("FAIL no DIEAREA or routed VDD")
    x = int(die.group(1)) + 16
    wire = "      NEW M7 32 ( %d %d ) ( %d %d )\n" % (x, int(die.group(2)), x, int(die.group(2)) + 20000)
    print("m7: VDD wire on the reserved track at x %.3f um" % (x / 1000.0))
    return text.replace(match.group(1), match.group(1) + wire, 1)


# the clock 300 ps shorter, which no running sum can meet
def loop_period(text):
    text, count = re.subn(r"(create_clock -name clk_core -period )889\b", r"\g<1>589", text)
    if count != 1:
        raise SystemExit("FAIL no clk_core clock of 889 ps")
    print("loops: clk_core at 589 ps")
    return text


# a multicycle path on the level-5 running sum
def loop_exception(text):
    print("loops: two-cycle path on u_reduce.l5_sum_q")
    return text + "set_multicycle_path 2 -setup -to [get_cells u_reduce.l5_sum_q*]\n"


# every standard cell of the netlist instantiated once more, unconnected, which
# doubles the cell area
def cell_copies(text):
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)
    if not masters:
        raise SystemExit("FAIL no standard cells")
    print("netlist: %d standard cells instantiated twice" % len(masters))
    return add_before_end(text, "".join("  %s fault_copy_%d ();\n" % (master, index)
                                        for index, master in enumerate(masters)))


# one cell of the netlist in another flavor, a one-line change
def netlist_flavor(text):
    match = re.search(r"^(\s*\w+_ASAP7_75t_)L(\s+(\\\S+|\w+)\s*\()", text, re.M)
    if not match:
        raise SystemExit("FAIL no LVT cell")
    print("netlist: %s in RVT" % match.group(3))
    return text[:match.start()] + match.group(1) + "R" + match.group(2) + text[match.end():]


# the first signal pin moved 0.384 um in x
def lef_pin(text):
    match = re.search(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?\s+USE SIGNAL ;\n(?:(?!  END ).*\n)*?\s+RECT\s+([\d.]+) (\S+) ([\d.]+) (\S+) ;\n",
                      text, re.M)
    if not match:
        raise SystemExit("FAIL no signal pin with a RECT")
    left = float(match.group(2)) + 0.384
    right = float(match.group(4)) + 0.384
    print("lef: pin %s moved from x %s to %.3f um" % (match.group(1), match.group(2), left))
    start = match.start(2)
    rect = "%.3f %s %.3f" % (left, match.group(3), right)
    return text[:start] + rect + text[match.end(4):]


# a minimum-width M7 obstruction 1 um long on the 101st reserved track
def lef_m7_obstruction(text):
    match = re.search(r"^  OBS\n(?:(?!  END).*\n)*?(\s*LAYER M7 ;\n)", text, re.M)
    if not match:
        raise SystemExit("FAIL no M7 obstruction")
    centre = 0.016 + 0.192 * 100
    rect = "     RECT  %.3f 70 %.3f 71 ;\n" % (centre - 0.016, centre + 0.016)
    print("lef: M7 obstruction on the reserved track at x %.3f um" % centre)
    return text[:match.end(1)] + rect + text[match.end(1):]


# B0's metal-revision ties: the tie of bit 3 removed and its net tied to a
# constant, as synthesis would fold it, or to the net of bit 0's tie
def metal_tie(text, replacement):
    match = re.search(r"^\s*TIE(LO|HI)x\w+\s+\\u_apb_regs\.g_metal_revision\[3\]\.u_bit\.g_(?:low|high)\.u_tie\s*"
                      r"\(\s*\.[LH]\(\s*(\\\S+\s|\w+)\s*\)\s*\);\n", text, re.M)
    source = re.search(r"\\u_apb_regs\.g_metal_revision\[0\]\.u_bit\.g_(?:low|high)\.u_tie\s*"
                       r"\(\s*\.[LH]\(\s*(\\\S+\s|\w+)\s*\)", text)
    if not match or not source:
        raise SystemExit("FAIL no metal-revision ties of bits 0 and 3")
    net = match.group(2).strip()
    value = {"constant": "1'b%d" % (match.group(1) == "HI"), "shared": source.group(1).strip()}[replacement]
    print("metal revision: tie of bit 3 removed, its net %s tied to %s" % (net, value))
    text = text[:match.start()] + "\n" + text[match.end():]
    return add_before_end(text, "  assign %s%s = %s%s;\n" % (
        net, " " if net.startswith("\\") else "", value, " " if value.startswith("\\") else ""))


def metal_folded(text):
    return metal_tie(text, "constant")


def metal_shared(text):
    return metal_tie(text, "shared")


def component_entries(text):
    match, entries = components(text)
    placed = []
    for index, entry in enumerate(entries):
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            placed.append((index, found.group(1).replace("\\", ""), found.group(2),
                           int(found.group(3)), int(found.group(4))))
    return match, entries, placed


# the opposite tie of metal-revision bit 3 moved 10 um east
def opposite_moved(text):
    match, entries, placed = component_entries(text)
    bit = [item for item in placed if item[1].startswith("u_apb_regs.g_metal_revision[3].")]
    if not bit:
        raise SystemExit("FAIL no metal-revision tie of bit 3")
    _, _, master, x, y = bit[0]
    opposite = "TIEHI" if master.startswith("TIELO") else "TIELO"
    candidates = sorted((abs(item[3] - x) + abs(item[4] - y), item) for item in placed
                        if item[2].startswith(opposite) and "opposite" in item[1])
    if not candidates:
        raise SystemExit("FAIL no opposite tie named *opposite* in the layout")
    index, name, _, x, y = candidates[0][1]
    entries[index] = re.sub(r"\( (-?\d+) (-?\d+) \)", "( %d %d )" % (x + 10000, y), entries[index], count=1)
    print("metal revision: %s moved from x %.3f to %.3f um" % (name, x / 1000.0, (x + 10000) / 1000.0))
    return replace_section(text, match, "COMPONENTS", entries)


def spare_ties(text):
    """Spare tie nets: each spare tie with the cells on its net."""
    _, _, placed = component_entries(text)
    names = {item[1] for item in placed if item[1].startswith("spare_")}
    net_match = section(text, "NETS")
    clusters = {}
    for entry in re.findall(r"[^;]*;\n?", net_match.group(2)):
        head = entry.split(" + ")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if pins and all(inst in names for inst, _ in pins) and any(pin in ("H", "L") for _, pin in pins):
            for inst, _ in pins:
                clusters.setdefault(inst, set()).update(other for other, _ in pins)
    return placed, clusters


# the spare cluster nearest the die's centre removed, with its tie nets: the
# cells on the nets of its TIELO and of the TIEHI of the same name
def spare_removed(text):
    placed, linked = spare_ties(text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    where = {item[1]: item for item in placed}
    lows = [name for name in linked if name.endswith("_tielo") and name[:-2] + "hi" in linked]
    if not die or not lows:
        raise SystemExit("FAIL no DIEAREA or no spare tie pairs")
    centre_x = (int(die.group(1)) + int(die.group(3))) / 2
    centre_y = (int(die.group(2)) + int(die.group(4))) / 2
    start = min(lows, key=lambda name: math.hypot(where[name][3] - centre_x, where[name][4] - centre_y))
    cluster = linked[start] | linked[start[:-2] + "hi"]
    match, entries, _ = component_entries(text)
    kept = [entry for entry in entries
            if not (entry.split() and len(entry.split()) > 1 and entry.split()[1].replace("\\", "") in cluster)]
    print("spares: cluster of %s removed, %d cells at %.1f %.1f um" % (
        start, len(cluster), where[start][3] / 1000.0, where[start][4] / 1000.0))
    text = replace_section(text, match, "COMPONENTS", kept)
    net_match = section(text, "NETS")
    nets = [entry for entry in re.findall(r"[^;]*;\n?", net_match.group(2))
            if not any(inst.replace("\\", "") in cluster for inst, _ in re.findall(r"\( (\S+) (\S+) \)",
                                                                                    entry.split(" + ")[0]))]
    return replace_section(text, net_match, "NETS", nets)


# the output of the first spare inverter on the net of the first functional
# flop's D input
def spare_driven(text):
    _, _, placed = component_entries(text)
    inverter = sorted(item[1] for item in placed if item[1].startswith("spare_") and item[2].startswith("INVx"))
    if not inverter:
        raise SystemExit("FAIL no spare inverter")
    net_match = section(text, "NETS")
    entries = re.findall(r"[^;]*;\n?", net_match.group(2))
    for index, entry in enumerate(entries):
        head = entry.split(" + ")[0]
        found = re.search(r"\( (\S+) D \)", head)
        if found and not found.group(1).startswith("spare_"):
            entries[index] = entry.replace(found.group(0), "%s ( %s Y )" % (found.group(0), inverter[0]), 1)
            print("spares: %s/Y joined to net %s" % (inverter[0], entry.split()[1]))
            return replace_section(text, net_match, "NETS", entries)
    raise SystemExit("FAIL no net on a D input")


# eight copies of every spare, placed on the original, which the plan's
# utilization must count
def spare_copies(text):
    match, entries, placed = component_entries(text)
    spares = [entry for entry in entries if entry.split()[1:2] and entry.split()[1].startswith("spare_")]
    if not spares:
        raise SystemExit("FAIL no spares")
    for copy in range(8):
        entries += [entry.replace(" - spare_", " - spare_copy%d_" % copy, 1) for entry in spares]
    print("spares: %d spares copied eight times" % len(spares))
    return replace_section(text, match, "COMPONENTS", entries)


# the first spare scan flop spliced into a chain before the first functional
# scan flop
def spare_chained(text):
    statements = list(re.finditer(r"^\s*SDFHx\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M))
    spare = next((item for item in statements if item.group(1).lstrip("\\").startswith("spare_")), None)
    flop = next((item for item in statements if not item.group(1).lstrip("\\").startswith("spare_")), None)
    if not spare or not flop:
        raise SystemExit("FAIL no spare and functional scan flops")
    scan_in = re.search(r"\.SI\(([^)]*)\)", flop.group(2))
    spare_body = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % scan_in.group(1), spare.group(2))
    spare_body = re.sub(r"\.QN\([^)]*\)", ".QN(fault_spare_q)", spare_body)
    if ".QN(" not in spare.group(2):
        spare_body += ",\n    .QN(fault_spare_q)"
    flop_body = flop.group(2).replace(scan_in.group(0), ".SI(fault_spare_q)", 1)
    print("scan: %s spliced before %s" % (spare.group(1), flop.group(1)))
    pieces = sorted([(spare.span(2), spare_body), (flop.span(2), flop_body)], reverse=True)
    for (start, end), body in pieces:
        text = text[:start] + body + text[end:]
    return add_before_end(text, "  wire fault_spare_q;\n")


# the same in a DEF: the spare takes the first functional scan flop's SI net,
# and its QN drives that flop's SI
def spare_stitched(text):
    _, _, placed = component_entries(text)
    flops = sorted(item[1] for item in placed if item[2].startswith("SDFH"))
    spare = next((name for name in flops if name.startswith("spare_")), None)
    if spare is None:
        raise SystemExit("FAIL no spare scan flop")
    net_match = section(text, "NETS")
    entries = re.findall(r"[^;]*;\n?", net_match.group(2))
    escaped = {}
    feed = None
    for index, entry in enumerate(entries):
        head = entry.split(" + ")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            escaped[inst.replace("\\", "")] = inst
            if pin == "SI" and inst.replace("\\", "") == spare:
                entries[index] = entry.replace("( %s SI )" % inst, "", 1)
            elif pin == "SI" and feed is None and not inst.startswith("spare_") and \
                    inst.replace("\\", "") in flops:
                feed = (index, inst)
    if feed is None:
        raise SystemExit("FAIL no functional scan flop on a net")
    index, flop = feed
    entries[index] = entries[index].replace("( %s SI )" % flop, "( %s SI )" % escaped[spare], 1)
    entries.append("    - fault_spare_q ( %s QN ) ( %s SI ) + USE SIGNAL ;\n" % (escaped[spare], flop))
    print("scan: %s stitched before %s" % (spare, flop.replace("\\", "")))
    return replace_section(text, net_match, "NETS", entries)


# a sign-off report with the mean clk_core arrival at TT moved 11 ps further
# from A0's
def arrival_moved(text):
    from check_arrival import FIGURE, REFERENCE
    report = json.loads(text)
    name = FIGURE % "TT"
    if not isinstance(report.get("figures", {}).get(name), (int, float)):
        raise SystemExit("FAIL no figure %s" % name)
    away = 1 if 1000.0 * report["figures"][name] >= REFERENCE["TT"] else -1
    report["figures"][name] += away * 0.011
    print("arrival: %s moved to %.4f ns" % (name, report["figures"][name]))
    return json.dumps(report, indent=2) + "\n"


FAULTS = {
    "scan_enable": scan_enable,
    "gate_enable": gate_enable,
    "control_x": control_x,
    "core_rows": core_rows,
    "old_outline": old_outline,
    "macro_moved": macro_moved,
    "pin_moved": pin_moved,
    "clock_delay": clock_delay,
    "slvt_share": slvt_share,
    "m7_track": m7_track,
    "loop_period": loop_period,
    "loop_exception": loop_exception,
    "cell_copies": cell_copies,
    "netlist_flavor": netlist_flavor,
    "lef_pin": lef_pin,
    "lef_m7_obstruction": lef_m7_obstruction,
    "metal_folded": metal_folded,
    "metal_shared": metal_shared,
    "opposite_moved": opposite_moved,
    "spare_removed": spare_removed,
    "spare_driven": spare_driven,
    "spare_copies": spare_copies,
    "spare_chained": spare_chained,
    "spare_stitched": spare_stitched,
    "arrival_moved": arrival_moved,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        raise SystemExit("FAIL usage: derive_faults.py %s IN OUT" % "|".join(FAULTS))
    with open(sys.argv[2]) as handle:
        text = handle.read()
    with open(sys.argv[3], "w") as handle:
        handle.write(FAULTS[sys.argv[1]](text))


if __name__ == "__main__":
    main()
