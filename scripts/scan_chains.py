#!/usr/bin/env python3
# Scan chains of a netlist: usage scan_chains.py NETLIST.v CHAINS.svh
# Follows every chain from scan_in[i] through SI pins to scan_out[i] and writes
# the lengths and output polarities that the shift testbench expects. With
# CHECK_SPARE_PREFIX set, scan flops of that name are spares, which must be on
# no chain.
import os
import sys

import netlist

CHAINS = 17
CHAIN_CLOCK = ["clk_core"] * 16 + ["pclk"]
SCAN_FLOP = "SDFH"


def buffer_kind(master):
    """1 for a buffer, -1 for an inverter, 0 for anything else."""
    if master.startswith(("BUF", "HB")):
        return 1
    if master.startswith(("INV", "CKINV")):
        return -1
    return 0


def source(design, net):
    """Port or cell pin that drives a net, through buffers and inverters, and the
    number of inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net in design.ports or net.split("[")[0] in design.ports:
            if design.ports.get(net.split("[")[0]) == "input":
                return net, inversions
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions
        cell, pin = drivers[0]
        kind = buffer_kind(cell.master)
        if kind == 0:
            return (cell, pin), inversions
        if kind < 0:
            inversions += 1
        net = design.net(cell.pins["A"][0])
    return None, inversions


def clock_root(design, net, cache):
    """Clock port behind a clock pin's net, through the tree and clock gates."""
    path = []
    while net not in cache:
        path.append(net)
        found, _ = source(design, net)
        if isinstance(found, str) or found is None:
            cache[net] = found
            break
        cell, pin = found
        if cell.master.startswith("ICG") and pin == "GCLK":
            net = design.net(cell.pins["CLK"][0])
        else:
            cache[net] = "%s/%s (%s)" % (cell.name, pin, cell.master)
            break
    for item in path:
        cache[item] = cache[net]
    return cache[net]


def successors(design, net):
    """Scan inputs and scan_out ports reached from a net through buffers and
    inverters, each with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append((net, inversions))
        for cell, pin in design.loads.get(net, []):
            kind = buffer_kind(cell.master)
            if cell.master.startswith(SCAN_FLOP) and pin == "SI":
                found.append((cell, inversions))
            elif kind and pin == "A":
                pending.append((design.net(cell.pins["Y"][0]), inversions + (kind < 0)))
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("FAIL usage: scan_chains.py NETLIST.v CHAINS.svh")
    design = netlist.Netlist(sys.argv[1])
    design.connect(netlist.read_lef_pins(netlist.kit_lefs()))
    faults = []

    scan_flops = {name for name, cell in design.cells.items() if cell.master.startswith(SCAN_FLOP)}
    spare_prefix = os.environ.get("CHECK_SPARE_PREFIX", "")
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    if spare_prefix and not spares:
        faults.append("no scan flop named %s*, the spares that CHECK_SPARE_PREFIX names" % spare_prefix)
    scan_flops -= spares
    clocks = {}
    lengths = []
    polarities = []
    on_chain = set()
    for chain in range(CHAINS):
        net = design.net("scan_in[%d]" % chain)
        flops = []
        inversions = 0
        while True:
            found = successors(design, net)
            if len(found) != 1:
                names = ", ".join(item.name if hasattr(item, "name") else item for item, _ in found)
                faults.append("chain %d forks or stops after %d flops (next: %s)" % (
                    chain, len(flops), names or "nothing"))
                break
            item, extra = found[0]
            inversions += extra
            if isinstance(item, str):
                if item != "scan_out[%d]" % chain:
                    faults.append("chain %d ends at %s" % (chain, item))
                break
            if item.name in on_chain:
                faults.append("chain %d passes %s a second time" % (chain, item.name))
                break
            if item.name in spares:
                faults.append("chain %d passes spare %s" % (chain, item.name))
            on_chain.add(item.name)
            flops.append(item)
            inversions += 1
            net = design.net(item.pins["QN"][0])

        wrong = []
        for flop in flops:
            root = clock_root(design, design.net(flop.pins["CLK"][0]), clocks)
            if root != CHAIN_CLOCK[chain]:
                wrong.append("%s on %s" % (flop.name, root))
        if wrong:
            faults.append("chain %d has %d flops off %s, first %s" % (
                chain, len(wrong), CHAIN_CLOCK[chain], wrong[0]))
        lengths.append(len(flops))
        polarities.append(inversions % 2)
        print("chain %2d  %-8s  %4d flops  %s" % (
            chain, CHAIN_CLOCK[chain], len(flops), "inverted" if inversions % 2 else "true"))

    missing = sorted(scan_flops - on_chain)
    if missing:
        faults.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))

    # test enable of every clock gate from scan_en, without inversion
    gates = [cell for cell in design.cells.values() if cell.master.startswith("ICG")]
    for gate in gates:
        found, inversions = source(design, design.net(gate.pins["SE"][0]))
        if found != "scan_en" or inversions % 2:
            where = found if isinstance(found, str) else (
                "%s/%s (%s)" % (found[0].name, found[1], found[0].master) if found else "no single driver")
            faults.append("clock gate %s has SE from %s%s" % (
                gate.name, where, ", inverted" if inversions % 2 else ""))
    print("%d scan flops, %d on chains; %d clock gates" % (len(scan_flops), len(on_chain), len(gates)))
    if spare_prefix:
        print("%d scan flops named %s*, spares on no chain, left out" % (len(spares), spare_prefix))

    with open(sys.argv[2], "w") as handle:
        handle.write("// written by scripts/scan_chains.py from %s\n" % sys.argv[1])
        handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (
            CHAINS, ", ".join(str(length) for length in lengths)))
        handle.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (
            CHAINS, ", ".join(str(polarity) for polarity in polarities)))

    for fault in faults[:20]:
        print("FAIL", fault)
    print("%s: %d chains, %d faults" % ("FAILED" if faults else "PASSED", CHAINS, len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
