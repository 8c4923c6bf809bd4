#!/usr/bin/env python3
# Ports of a netlist for the gate-level testbenches: usage bench_ports.py NETLIST.v PORTS.svh
# Declares every port, instantiates the netlist as dut and writes the task
# check_control, which flags an X or Z on any output that does not carry data.
import sys

import netlist

# outputs that carry data, meaningful only under their valid or ready, and the
# scan outputs, which show chain contents in the functional mode
DATA_OUTPUTS = ("mip_tdata", "mip_tkeep", "mip_tuser", "apb_prdata", "scan_out")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("FAIL usage: bench_ports.py NETLIST.v PORTS.svh")
    design = netlist.Netlist(sys.argv[1])
    if not design.ports:
        raise SystemExit("FAIL no ports read from %s" % sys.argv[1])

    control = []
    lines = ["// written by scripts/bench_ports.py from %s" % sys.argv[1]]
    for name, direction in design.ports.items():
        width = design.widths.get(name)
        vector = "[%d:%d] " % width if width else ""
        if direction == "input":
            lines.append("logic %s%s;" % (vector, name))
        else:
            lines.append("wire %s%s;" % (vector, name))
        if direction == "output" and name not in DATA_OUTPUTS:
            control.append(name)
    if not control:
        raise SystemExit("FAIL no control outputs in %s" % sys.argv[1])

    connections = ",\n".join("  .%s(%s)" % (name, name) for name in design.ports)
    lines.append("%s dut (\n%s\n);" % (design.module, connections))

    lines.append("localparam string CONTROL_OUTPUTS = \"%s\";" % " ".join(control))
    lines.append("int control_faults = 0;")
    lines.append("int unknown_samples [string];")
    lines.append("task automatic check_control(input string when);")
    for name in control:
        lines.append("  if ($isunknown(%s)) begin" % name)
        lines.append("    control_faults++;")
        lines.append("    unknown_samples[\"%s\"]++;" % name)
        lines.append("    if (unknown_samples[\"%s\"] <= 3) $display(\"FAIL %%s: %s is %%b\", when, %s);" % (
            name, name, name))
        lines.append("  end")
    lines.append("endtask")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d ports, control outputs: %s" % (len(design.ports), " ".join(control)))


if __name__ == "__main__":
    main()
