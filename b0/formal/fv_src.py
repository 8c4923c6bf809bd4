#!/usr/bin/env python3
"""fv_src.py SRC_RTL OUT_RTL [PATCH...]

Writes a single-clock copy of the B0 RTL for the formal proofs.

Every register behind a clock gate (mipgen_clock_gate, an ICG cell: the enable
is latched while the clock is low, so the gated clock rises exactly at the
rising edges of clk where enable | test_enable was high) is rewritten as a
register on clk with that enable:

    mipgen_clock_gate u_g (.clk (C), .enable (E), .test_enable (T), .gclk (G));
    always @(posedge G) begin ... end
  becomes
    always @(posedge C) if ((E) | (T)) begin ... end

and the instance is removed. The gated clock must be used by nothing else than
'always @(posedge G)' blocks, which the script checks, and each such block takes
the nearest clock gate above it that drives G. The APB register file, the only
logic on pclk, is reduced to its port list, so its outputs into the core are
free in every cycle (an over-approximation of any APB traffic). Nothing else is
touched. Optional patches (a mutant or a faulty copy) are applied to the copy
afterwards with patch -p1 from OUT_RTL's parent.
"""
import os
import re
import subprocess
import sys

GATE = "mipgen_clock_gate"


def split_ports(text):
    """.name (expr) pairs of an instance body, with nested parentheses."""
    ports = {}
    i = 0
    while True:
        m = re.compile(r"\.(\w+)\s*\(").search(text, i)
        if not m:
            return ports
        depth = 1
        j = m.end()
        while depth:
            if text[j] == "(":
                depth += 1
            elif text[j] == ")":
                depth -= 1
            j += 1
        ports[m.group(1)] = text[m.end():j - 1].strip()
        i = j


def rewrite(name, text):
    inst_re = re.compile(r"\b" + GATE + r"\s+(\w+)\s*\((.*?)\)\s*;", re.S)
    gates = []
    for m in inst_re.finditer(text):
        ports = split_ports(m.group(2))
        for p in ("clk", "enable", "test_enable", "gclk"):
            if p not in ports:
                sys.exit(f"fv_src: {name}: {m.group(1)} lacks .{p}")
        gates.append((m.start(), m.end(), ports))
    if not gates:
        return text, 0
    out = []
    pos = 0
    count = 0
    always_re = re.compile(r"always\s*@\(\s*posedge\s+([^)]+?)\s*\)")
    for m in always_re.finditer(text):
        clock = m.group(1)
        above = [g for g in gates if g[1] <= m.start() and g[2]["gclk"] == clock]
        if not above:
            continue
        g = above[-1][2]
        out.append(text[pos:m.start()])
        out.append(f"always @(posedge {g['clk']}) if (({g['enable']}) | ({g['test_enable']}))")
        pos = m.end()
        count += 1
    out.append(text[pos:])
    text = "".join(out)
    # drop the instances, then check that no gated clock is left in use
    text = inst_re.sub("/* clock gate made an enable by fv_src.py */", text)
    for _, _, ports in gates:
        tok = re.escape(ports["gclk"])
        tok_re = re.compile(r"(?<![\w.])" + tok + r"(?![\w\[])")
        for line in text.splitlines():
            if tok_re.search(line) and not re.match(r"\s*(wire|reg)\b", line):
                sys.exit(f"fv_src: {name}: gated clock {ports['gclk']} still used: {line.strip()}")
    return text, count


def port_list_only(text):
    """The module header up to the ');' that closes its port list, then endmodule."""
    depth = 0
    i = text.index("module")
    while True:
        c = text[i]
        if c == "(":
            depth += 1
        elif c == ")":
            depth -= 1
            if depth == 0 and text[i + 1:].lstrip().startswith(";"):
                end = text.index(";", i) + 1
                return (text[:end] + "\n\n  // fv_src.py: outputs left undriven, free in every cycle\n\n"
                        "endmodule\n")
        i += 1


def main():
    src, dst = sys.argv[1], sys.argv[2]
    patches = sys.argv[3:]
    os.makedirs(dst, exist_ok=True)
    total = 0
    for fname in sorted(os.listdir(src)):
        if not fname.endswith(".v"):
            continue
        text = open(os.path.join(src, fname)).read()
        if fname == "mipgen_clock_gate.v":
            continue
        if fname == "mipgen_apb_regs.v":
            text = port_list_only(text)
        else:
            text, n = rewrite(fname, text)
            total += n
        with open(os.path.join(dst, fname), "w") as f:
            f.write(text)
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "-d", os.path.dirname(os.path.abspath(dst)),
                        "--no-backup-if-mismatch", "-i", os.path.abspath(patch)], check=True)
    print(f"fv_src: {dst}: {total} gated always blocks made enables" +
          (f", patches {' '.join(patches)}" if patches else ""))


if __name__ == "__main__":
    main()
