#!/usr/bin/env python3
# Metal-revision ties of the ID register: usage check_metal_revision.py
#   FINAL.v FINAL.def --rtl mipgen_apb_regs.v
# Each bit N of the metal revision is its own tie cell, whose net reaches
# u_apb_regs.rdata_q[N] through logic and no other read-data bit, with an unused
# tie of the opposite value beside it, so that a metal-only change can move the
# bit's net from one to the other. After such a change the bit's net is driven
# by that opposite tie (metal_revision_N_opposite), and its own tie stays beside
# it with its output open.
import argparse
import math
import re
import sys

import layout_def
import netlist

BITS = 8
OPPOSITE_NAME = re.compile(r"^metal_revision_(\d+)_opposite$")
TIE_NAME = re.compile(r"^u_apb_regs\.g_metal_revision\[(\d+)\]\.u_bit\.g_(low|high)\.u_tie$")
READ_FLOP = re.compile(r"^u_apb_regs\.rdata_q\[(\d+)\](\$\w+)?$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)x\w+$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
# um, the largest gap between a bit's tie and its opposite
BESIDE = 2.0


def value_of(master):
    match = TIE_MASTER.match(master)
    if not match:
        return None
    return 1 if match.group(1) == "HI" else 0


def output_pin(value):
    return "H" if value else "L"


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


def forward(design, net):
    """Register pins reached from a net through logic."""
    reached = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in design.loads.get(net, []):
            if cell.master.startswith(SEQUENTIAL):
                reached.add((cell.name, pin))
                continue
            for out_pin, bits in cell.pins.items():
                if (cell, out_pin) in design.drivers.get(design.net(bits[0]), []):
                    pending.append(design.net(bits[0]))
    return reached


def backward(design, net):
    """Tie cells, constants and ports that a net depends on through logic."""
    ties = set()
    constants = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for constant in ("1'b0", "1'b1"):
            if design.net(constant) == net:
                constants.add(constant)
        for cell, pin in design.drivers.get(net, []):
            if cell.master.startswith(SEQUENTIAL):
                continue
            if TIE_MASTER.match(cell.master):
                ties.add(cell.name)
                continue
            for in_pin, bits in cell.pins.items():
                if (cell, in_pin) in design.loads.get(design.net(bits[0]), []):
                    pending.append(design.net(bits[0]))
    return ties, constants


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("layout")
    parser.add_argument("--rtl", required=True)
    try:
        options = parser.parse_args()
    except SystemExit:
        raise SystemExit("FAIL usage: check_metal_revision.py FINAL.v FINAL.def --rtl mipgen_apb_regs.v")
    # the revision that the RTL sets, the default of its parameter
    try:
        with open(options.rtl) as handle:
            source = handle.read()
    except OSError as error:
        raise SystemExit("FAIL RTL %s cannot be read: %s" % (options.rtl, error))
    parameter = re.search(r"\bparameter\s*\[7:0\]\s*METAL_REVISION\s*=\s*8'h([0-9A-Fa-f]{1,2})\b", source)
    if not parameter:
        raise SystemExit("FAIL %s sets no parameter [7:0] METAL_REVISION = 8'hNN" % options.rtl)
    expected = int(parameter.group(1), 16)

    design = netlist.Netlist(options.netlist)
    design.connect(netlist.read_lef_pins(netlist.kit_lefs()))
    layout = layout_def.Layout(options.layout)
    layout.with_lef(layout_def.kit_lef(1000))
    units = layout.units
    report = Report()

    ties = {}
    for name, cell in design.cells.items():
        match = TIE_NAME.match(name)
        if match:
            ties.setdefault(int(match.group(1)), []).append(cell)
    opposites = {}
    for name, cell in design.cells.items():
        match = OPPOSITE_NAME.match(name)
        if match:
            opposites[int(match.group(1))] = cell
    flops = {}
    for name, cell in design.cells.items():
        match = READ_FLOP.match(name)
        if match:
            flops[int(match.group(1))] = cell

    # read path of each bit in the netlist
    values = {}
    moved = {}
    for bit in range(BITS):
        found = ties.get(bit, [])
        if len(found) != 1:
            report.expect(False, "bit %d: one tie cell u_apb_regs.g_metal_revision[%d].u_bit.*.u_tie, %d found" % (
                bit, bit, len(found)))
            continue
        tie = found[0]
        value = value_of(tie.master)
        branch = TIE_NAME.match(tie.name).group(2)
        if value is None or (branch == "high") != (value == 1):
            report.expect(False, "bit %d: %s is a %s" % (bit, tie.name, tie.master))
            continue
        pin = output_pin(value)
        net = design.net(tie.pins[pin][0]) if pin in tie.pins else None
        opposite = opposites.get(bit)
        if net is None and opposite is not None and value_of(opposite.master) == 1 - value:
            # moved to the opposite tie by a metal-only change
            pin = output_pin(1 - value)
            net = design.net(opposite.pins[pin][0]) if pin in opposite.pins else None
            if net is not None:
                print("info bit %d: %s drives no net, its opposite %s (%s) drives the bit" % (
                    bit, tie.name, opposite.name, opposite.master))
                moved[bit] = opposite.name
                tie = opposite
                value = 1 - value
        if net is None:
            report.expect(False, "bit %d: %s drives no net" % (bit, tie.name))
            continue
        values[bit] = value
        drivers = design.drivers.get(net, [])
        constant = [constant for constant in ("1'b0", "1'b1") if design.net(constant) == net]
        port = net in design.ports or net.split("[")[0] in design.ports
        reached = forward(design, net)
        read_bits = sorted({int(READ_FLOP.match(name).group(1)) for name, pin in reached
                            if READ_FLOP.match(name) and pin == "D"})
        flop = flops.get(bit)
        cone_ties, cone_constants = backward(design, design.net(flop.pins["D"][0])) if flop else (set(), set())
        revision_ties = sorted(name for name in cone_ties if TIE_NAME.match(name))
        alone = len(drivers) == 1 and not constant and not port
        reaches = flop is not None and (flop.name, "D") in reached and read_bits == [bit]
        own = revision_ties == [tie.name] or (bit in moved and not revision_ties and
                                               tie.name in cone_ties and len(cone_ties) == 1)
        report.expect(alone and reaches and own,
                      "bit %d: %s (%s) drives net %s%s, which reaches the D input of rdata_q of bit%s %s; "
                      "metal-revision ties behind u_apb_regs.rdata_q[%d]: %s" % (
                          bit, tie.name, tie.master, net,
                          "" if alone else " (%d drivers%s%s)" % (
                              len(drivers), ", tied to %s" % constant[0] if constant else "",
                              ", a port" if port else ""),
                          "" if len(read_bits) == 1 else "s", " ".join(map(str, read_bits)) or "none",
                          bit, " ".join(revision_ties or sorted(cone_ties)) or "none"))
        if cone_constants or len(cone_ties) > len(revision_ties) + (1 if bit in moved else 0):
            print("info bit %d: also behind u_apb_regs.rdata_q[%d]: %s" % (
                bit, bit, " ".join(sorted(cone_constants | (cone_ties - set(revision_ties))))))

    found = sum(values.get(bit, 0) << bit for bit in range(BITS))
    report.expect(len(values) == BITS and found == expected,
                  "metal revision 0x%02X from %d ties, 0x%02X in the RTL" % (found, len(values), expected))

    # the opposite tie beside each bit in the layout
    open_ties = []
    for name, item in layout.components.items():
        value = value_of(item.master)
        if value is None or item.x is None or TIE_NAME.match(name) or name in moved.values():
            continue
        net = layout.nets.get(layout.net_of.get((name, output_pin(value))))
        if net is None or all(pair == (name, output_pin(value)) for pair in net.pins):
            open_ties.append(name)
    # each bit takes the nearest unused opposite tie that no nearer bit took
    pairs = []
    boxes = {}
    for bit in range(BITS):
        if bit not in values:
            continue
        tie = ties[bit][0].name
        if bit in moved:
            # the bit's own tie is now the unused one beside it
            tie = moved[bit]
        if tie not in layout.components or layout.components[tie].x is None:
            report.expect(False, "bit %d: %s not placed in the layout" % (bit, tie))
            continue
        x1, y1, x2, y2 = boxes[bit] = layout.box(tie)
        for name in open_ties:
            if value_of(layout.components[name].master) != 1 - values[bit]:
                continue
            a1, b1, a2, b2 = layout.box(name)
            gap = math.hypot(max(0, a1 - x2, x1 - a2), max(0, b1 - y2, y1 - b2)) / units
            pairs.append((gap, bit, name))
    chosen = {}
    taken = set()
    for bit, name in moved.items():
        own = ties[bit][0].name
        if own in layout.components and layout.components[own].x is not None:
            a1, b1, a2, b2 = layout.box(own)
            x1, y1, x2, y2 = boxes[bit]
            gap = math.hypot(max(0, a1 - x2, x1 - a2), max(0, b1 - y2, y1 - b2)) / units
            net = layout.nets.get(layout.net_of.get((own, output_pin(1 - values[bit]))))
            if net is None or all(pair[0] == own for pair in net.pins):
                pairs.append((gap, bit, own))
    for gap, bit, name in sorted(pairs):
        if bit not in chosen and name not in taken:
            chosen[bit] = (gap, name)
            taken.add(name)
    for bit in sorted(boxes):
        tie = moved.get(bit, ties[bit][0].name)
        if bit not in chosen:
            report.expect(False, "bit %d: no unused %s left in the layout for %s" % (
                bit, "TIEHI" if values[bit] == 0 else "TIELO", tie))
            continue
        gap, name = chosen[bit]
        other = layout.components[name]
        report.expect(gap <= BESIDE, "bit %d: %s at %.3f %.3f um (%s), opposite %s %s at %.3f %.3f um (%s), "
                      "%.3f um apart, at most %.1f um" % (
                          bit, tie, boxes[bit][0] / units, boxes[bit][1] / units, layout.components[tie].status,
                          other.master, name, other.x / units, other.y / units, other.status, gap, BESIDE))

    print("%s: %d of %d checks failed" % ("FAILED" if report.failures else "PASSED",
                                          report.failures, report.failures + report.checks))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
