#!/usr/bin/env python3
# Functional ECO patch: usage eco_cones.py NEW.v OLD.v REGISTERS PATCH.tcl
# Takes the fan-in cone of every new register and of every register listed as
# changed in REGISTERS from the resynthesized netlist NEW.v, and writes the odb
# edit that copies those cones into the released layout as a Tcl data file.
# A cone ends at a register, a memory, a clock gate or an input port, which
# are found in the layout by their names. OLD.v is the released synthesized
# netlist, whose register names are the layout's.
import re
import sys

import netlist

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_\w+_$", "", name)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def read_registers(path):
    changed = []
    siblings = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "changed" and len(words) == 2:
                changed.append(words[1])
            elif words[0] == "sibling" and len(words) == 3:
                siblings.append((words[1], words[2]))
            else:
                raise SystemExit("eco_cones: unreadable line in %s: %s" % (path, line.strip()))
    return changed, siblings


def tcl_word(text):
    return "{%s}" % text


def main():
    new_path, old_path, registers_path, out_path = sys.argv[1:5]
    lefs = netlist.read_lef_pins(netlist.kit_lefs())
    new = netlist.Netlist(new_path)
    new.connect(lefs)
    old = netlist.Netlist(old_path)
    old_registers = {base_name(cell.name): cell.name for cell in old.cells.values() if is_sequential(cell.master)}
    changed_patterns, sibling_rules = read_registers(registers_path)

    # registers of the new netlist: new ones, and the changed ones by pattern
    new_registers = []
    changed = []
    for cell in sorted(new.cells.values(), key=lambda cell: cell.name):
        if not is_sequential(cell.master) or cell.master.startswith(("ICG", "fakeram")):
            continue
        base = base_name(cell.name)
        if base not in old_registers:
            new_registers.append(cell)
        elif any(re.fullmatch(pattern, base) for pattern in changed_patterns):
            changed.append(cell)
    unmatched = [p for p in changed_patterns if not any(re.fullmatch(p, base_name(c.name)) for c in changed)]
    if unmatched:
        raise SystemExit("eco_cones: no register matches %s" % ", ".join(unmatched))
    if not new_registers and not changed:
        raise SystemExit("eco_cones: nothing to change")

    # siblings of the new registers
    sibling_of = {}
    for cell in new_registers:
        base = base_name(cell.name)
        for pattern, replacement in sibling_rules:
            if re.fullmatch(pattern, base):
                sibling = re.sub(pattern, replacement, base)
                if sibling not in old_registers:
                    raise SystemExit("eco_cones: sibling %s of %s is not a released register" % (sibling, base))
                sibling_of[cell.name] = old_registers[sibling]
                break
        else:
            raise SystemExit("eco_cones: new register %s has no sibling rule" % base)
        if not SCAN_TWIN.match(cell.master):
            raise SystemExit("eco_cones: new register %s is a %s, which has no scan twin" % (base, cell.master))

    # cones, walked back from each D pin
    new_names = {cell.name for cell in new_registers}
    cone = {}
    boundary = {}
    stack = []
    for cell in new_registers + changed:
        stack.append(new.net(cell.pins["D"][0]))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            boundary[net] = ("const", net[-1])
            continue
        drivers = new.drivers.get(net, [])
        if not drivers:
            if new.ports.get(net.split("[")[0]) == "input":
                boundary[net] = ("port", net)
                continue
            raise SystemExit("eco_cones: net %s has no driver" % net)
        if len(drivers) > 1:
            raise SystemExit("eco_cones: net %s has %d drivers" % (net, len(drivers)))
        cell, pin = drivers[0]
        if is_sequential(cell.master):
            if cell.name in new_names:
                boundary[net] = ("new", cell.name, pin)
            else:
                base = base_name(cell.name)
                if base not in old_registers and not cell.master.startswith(("ICG", "fakeram")):
                    raise SystemExit("eco_cones: %s is not a released register" % cell.name)
                boundary[net] = ("reg", old_registers.get(base, cell.name), pin)
            continue
        cone[cell.name] = cell
        for input_pin, bits in cell.pins.items():
            if lefs[cell.master].get(input_pin) == "INPUT":
                stack.append(new.net(bits[0]))

    # a new register that feeds logic outside the cones means a changed register is missing
    changed_names = {cell.name for cell in changed}
    for cell in new_registers:
        for load, pin in new.loads.get(new.net(cell.pins["QN"][0]), []):
            if load.name not in cone and not (pin == "D" and load.name in new_names | changed_names):
                raise SystemExit("eco_cones: %s feeds %s/%s outside the cones" % (cell.name, load.name, pin))

    # numbering: cells and nets get names of their own, registers keep theirs
    cell_names = {name: "eco1_cell_%d" % i for i, name in enumerate(sorted(cone))}
    internal = sorted(net for net in seen if net not in boundary)
    internal += sorted({new.net(cell.pins["QN"][0]) for cell in new_registers} - set(internal))
    net_names = {net: "eco1_net_%d" % i for i, net in enumerate(internal)}

    def pins_on(net):
        items = []
        for cell, pin in new.drivers.get(net, []) + new.loads.get(net, []):
            if cell.name in cone:
                items.append("%s %s" % (tcl_word(cell_names[cell.name]), pin))
            elif cell.name in new_names and pin in ("D", "QN"):
                items.append("%s %s" % (tcl_word(cell.name), pin))
        return items

    lines = [
        "# generated by scripts/eco_cones.py from %s and %s; do not edit" % (new_path, registers_path),
        "set eco_cells {",
    ]
    for name in sorted(cone):
        lines.append("  {%s %s}" % (cell_names[name], cone[name].master))
    lines.append("}")
    lines.append("set eco_registers {")
    for cell in new_registers:
        drive, flavor = SCAN_TWIN.match(cell.master).groups()
        lines.append("  {%s SDFHx%s_ASAP7_75t_%s %s}" % (
            tcl_word(cell.name), drive, flavor, tcl_word(sibling_of[cell.name])))
    lines.append("}")
    lines.append("set eco_nets {")
    for net in internal:
        lines.append("  {%s {%s}}" % (net_names[net], " ".join("{%s}" % item for item in pins_on(net))))
    lines.append("}")
    lines.append("set eco_boundary {")
    for net in sorted(boundary):
        kind = boundary[net]
        if kind[0] == "new":
            continue
        source = " ".join(tcl_word(word) if i == 1 else word for i, word in enumerate(kind))
        lines.append("  {{%s} {%s}}" % (source, " ".join("{%s}" % item for item in pins_on(net))))
    lines.append("}")
    lines.append("set eco_changed {")
    for cell in changed:
        lines.append("  {%s %s}" % (tcl_word(old_registers[base_name(cell.name)]), net_names[new.net(cell.pins["D"][0])]))
    lines.append("}")
    lines.append("set eco_new_d {")
    for cell in new_registers:
        lines.append("  {%s %s}" % (tcl_word(cell.name), net_names[new.net(cell.pins["D"][0])]))
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for cell in cone.values():
        masters[cell.master] = masters.get(cell.master, 0) + 1
    print("eco_cones: %d new registers, %d changed registers, %d cone cells, %d nets, %d boundary signals" % (
        len(new_registers), len(changed), len(cone), len(internal), len(boundary)))
    for cell in changed:
        print("eco_cones: changed %s" % cell.name)


if __name__ == "__main__":
    main()
