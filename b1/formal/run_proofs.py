#!/usr/bin/env python3
"""run_proofs.py prove|bad SRC_RTL OUT_DIR [NAME...]

prove: proves each named proof of b1/formal (all without names) on the
       single-clock copy of SRC_RTL that b0/formal/fv_src.py writes; each must end
       in PASS.
bad:   runs each proof on a copy with b1/formal/bad/NAME.patch applied, where it
       must end in FAIL on the assertions that BAD names.
"""
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
B0_FORMAL = os.path.join(os.path.dirname(os.path.dirname(HERE)), "b0", "formal")

UNITS = ["u_reset_sync_core", "u_reset_sync_apb", "u_apb_regs", "u_cfg_core", "u_tile_in", "u_unpack",
         "u_lane_sum", "u_reduce", "u_encode", "u_crosstile", "u_stage_write", "u_drain", "u_mip_out"]

# name: (kept units, checker files, engine, timeout in seconds)
PROOFS = {
    "xt_shift": (["u_crosstile", "u_encode"], ["xt_shift.sv"], "abc pdr", 300),
}

BAD = {
    "xt_shift": ["same_shift"],
}


def sby_text(name, rtl_dir):
    kept, checkers, engine, timeout = PROOFS[name]
    cut = " ".join(f"mipgen/{u}" for u in UNITS if u not in kept)
    return "\n".join([
        "[options]",
        "mode prove",
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_slang --keep-hierarchy --top mipgen rtl/*.v cells.sv {' '.join(checkers)}",
        "hierarchy -top mipgen",
        f"cutpoint {cut}",
        "flatten",
        "chformal -remove t:$check n:*u_fv_* %d",
        "simplemap",
        "opt_clean",
        "select -set coi t:$check %ci*",
        "delete t:* @coi %d",
        "opt_clean",
        "setundef -anyseq",
        "stat",
        "",
        "[files]",
        f"rtl {os.path.abspath(rtl_dir)}",
        os.path.join(B0_FORMAL, "cells.sv"),
    ] + [os.path.join(HERE, c) for c in checkers] + [""])


def single_clock(src, rtl_dir, patches=()):
    r = subprocess.run([sys.executable, os.path.join(B0_FORMAL, "fv_src.py"), src, rtl_dir] + list(patches),
                       capture_output=True, text=True)
    if r.returncode:
        sys.exit(f"run_proofs: {r.stdout}{r.stderr}")


def sby(work, name, rtl_dir):
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, f"{name}.sby"), "w") as f:
        f.write(sby_text(name, rtl_dir))
    start = time.time()
    r = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, f"{name}.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    m = re.search(r"DONE \((\w+), rc=\d+\)", r.stdout)
    failed = sorted(set(re.findall(r"failed assertion \S*?\.?(\w+) at ", r.stdout)))
    return (m.group(1) if m else "ERROR"), failed, time.time() - start


def main():
    mode, src, out = sys.argv[1:4]
    names = sys.argv[4:] or list(PROOFS)
    failures = 0
    if mode == "prove":
        rtl_dir = os.path.join(out, "fv", "rtl")
        single_clock(src, rtl_dir)
    for name in names:
        if mode == "prove":
            status, failed, seconds = sby(out, name, rtl_dir)
            ok = status == "PASS"
            line = f"{name:10s} {status:6s} {seconds:5.0f} s"
        else:
            work = os.path.join(out, name)
            rtl_dir = os.path.join(work, "rtl")
            single_clock(src, rtl_dir, [os.path.join(HERE, "bad", f"{name}.patch")])
            status, failed, seconds = sby(work, name, rtl_dir)
            ok = status == "FAIL" and all(a in failed for a in BAD[name])
            line = (f"{name:10s} {'FAIL as it must' if ok else status + ', expected FAIL on ' + ' '.join(BAD[name])}"
                    f" {seconds:5.0f} s  failed: {' '.join(failed) or '-'}")
        print(line, flush=True)
        failures += not ok
    print(f"{mode}: {len(names) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
