#!/usr/bin/env python3
"""run_proofs.py prove|bad SRC_RTL OUT_DIR [-j N] [NAME...]

prove: makes the single-clock copy of SRC_RTL (fv_src.py) in OUT_DIR/fv/rtl, writes
       the sby files of the proofs (gen_sby.py) into OUT_DIR and runs them; each must
       end in PASS (an unknown result or a timeout is a failure).
Without names, every proof but the open ones (gen_sby.OPEN).
bad:   runs each proof on a copy with its bad input b0/formal/bad/NAME.patch applied,
       in OUT_DIR/NAME; each must end in FAIL on the assertions that BAD names.
Prints one line a proof and 'N passed, N failed'; exits 1 on any failure.
"""
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from gen_sby import OPEN, PROOFS  # noqa: E402

# the assertions that each bad input must break (a|b: either; a name ending in _
# stands for every name that starts with it, as the RTL's own unnamed assertions)
BAD = {
    "life_in": ["g_adm"],
    "life_xt": ["two_pending", "older_of_one", "other_waits_at_l5"],
    "life_q": ["ee_held|marker_once|marker_held"],
    "life_sw": ["g_td"],
    "life_dr": ["g_rel"],
    "e2_window": ["three_before_close"],
    "e2_mutant": ["same_word"],
    "xt_early": ["g_xt_early"],
    "queue_room": ["room"],
    "queue_count": ["no_overwrite|same_count|occupied_run|write_after_run"],
    "es_source": ["closing_source|tag_source_3|tag_source_2|tag_source_1|slot_source"],
    "put_three": ["no_put_three_0|no_put_three_1"],
    "es_count": ["after_write|in_flight|fresh_0|fresh_1|fresh_2|lane_young_1|lane_young_2"],
    "es_drained": ["drained|none_since|marker_held|lane_order_1|lane_order_2|lane_order_3|slot_order"],
    "sw_room": ["room"],
    "sw_count": ["check_"],
}


def run(cmd, cwd=None):
    return subprocess.run(cmd, cwd=cwd, capture_output=True, text=True)


def sby(workdir, name):
    start = time.time()
    r = run(["sby", "-f", f"{name}.sby"], cwd=workdir)
    seconds = time.time() - start
    with open(os.path.join(workdir, f"{name}.log"), "w") as f:
        f.write(r.stdout + r.stderr)
    m = re.search(r"DONE \((\w+), rc=\d+\)", r.stdout)
    status = m.group(1) if m else "ERROR"
    failed = sorted(set(re.findall(r"failed assertion \S*?\.?(\w+) at ", r.stdout)))
    return status, failed, seconds


def prove(name, out):
    status, failed, seconds = sby(out, name)
    ok = status == "PASS"
    return ok, f"{name:12s} {status:6s} {seconds:6.0f} s" + (f"  failed: {' '.join(failed)}" if failed else "")


def bad(name, src, out):
    work = os.path.join(out, name)
    patch = os.path.join(HERE, "bad", f"{name}.patch")
    r = run([sys.executable, os.path.join(HERE, "fv_src.py"), src, os.path.join(work, "rtl"), patch])
    if r.returncode:
        return False, f"{name:12s} the bad input does not apply: {r.stdout}{r.stderr}"
    run([sys.executable, os.path.join(HERE, "gen_sby.py"), "--keep-going", work, os.path.join(work, "rtl"), name])
    status, failed, seconds = sby(work, name)
    expected = BAD[name]
    ok = status == "FAIL" and all(any(f == a or (a.endswith("_") and f.startswith(a)) for a in e.split("|") for f in failed)
                                  for e in expected)
    verdict = "FAIL as it must" if ok else f"{status}, expected FAIL on {' '.join(expected)}"
    return ok, f"{name:12s} {verdict:30s} {seconds:6.0f} s  failed: {' '.join(failed) or '-'}"


def main():
    args = sys.argv[1:]
    jobs = 4
    if "-j" in args:
        i = args.index("-j")
        jobs = int(args[i + 1])
        del args[i:i + 2]
    mode, src, out = args[0], args[1], args[2]
    names = args[3:] or [n for n in PROOFS if n not in OPEN]
    os.makedirs(out, exist_ok=True)
    if mode == "prove":
        r = run([sys.executable, os.path.join(HERE, "fv_src.py"), src, os.path.join(out, "fv", "rtl")])
        print(r.stdout.strip() or r.stderr.strip())
        if r.returncode:
            sys.exit(1)
        run([sys.executable, os.path.join(HERE, "gen_sby.py"), out, os.path.join(out, "fv", "rtl")] + names)
        task = lambda n: prove(n, out)  # noqa: E731
    else:
        task = lambda n: bad(n, src, out)  # noqa: E731
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for name, res in zip(names, pool.map(task, names)):
            results[name] = res
            print(res[1], flush=True)
    passed = sum(1 for ok, _ in results.values() if ok)
    failed = len(results) - passed
    with open(os.path.join(out, "summary.txt"), "w") as f:
        for name in names:
            f.write(results[name][1] + "\n")
        f.write(f"{mode}: {passed} passed, {failed} failed\n")
    print(f"{mode}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
