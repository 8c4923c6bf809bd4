#!/usr/bin/env python3
"""Runs the steps of a step table side by side within a budget of threads and memory.

usage: run_steps.py TABLE LOGDIR [--threads N] [--memory GB] [--label WORD]

A table line is: name, threads, memory in GB, the steps it needs (comma
separated, or -), then the command. A line "include FILE" reads the lines of
another table there. A step starts once every step it needs
has passed and its threads and memory fit into what the running steps leave.
Ready steps start in table order, so the table lists the critical path first.
A step whose prerequisite failed is not run and counts as failed.

Each step writes LOGDIR/NAME.log. LOGDIR/times.txt gets a row a step: wall
time, CPU time of the step and its children, threads, and the peak resident
memory of its largest process. The last line is "N passed, N failed".
"""

import argparse
import os
import subprocess
import sys
import time


def read_table(path, steps=None, names=None):
    steps = [] if steps is None else steps
    names = set() if names is None else names
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("include "):
            read_table(os.path.join(os.path.dirname(path), line.split(None, 1)[1]), steps, names)
            continue
        fields = line.split(None, 4)
        if len(fields) != 5:
            sys.exit(f"run_steps: {path}:{number}: expected name, threads, memory, needs and command")
        name, threads, memory, needs, command = fields
        if name in names:
            sys.exit(f"run_steps: {path}:{number}: step {name} given twice")
        needs = [] if needs == "-" else needs.split(",")
        for need in needs:
            if need not in names:
                sys.exit(f"run_steps: {path}:{number}: {name} needs {need}, which no earlier line names")
        try:
            threads = int(threads)
            memory = float(memory)
        except ValueError:
            sys.exit(f"run_steps: {path}:{number}: threads and memory must be numbers")
        names.add(name)
        steps.append({"name": name, "threads": threads, "memory": memory, "needs": needs, "command": command})
    if not steps:
        sys.exit(f"run_steps: {path}: no steps")
    return steps


def tail(path, count):
    try:
        with open(path, errors="replace") as handle:
            return handle.readlines()[-count:]
    except OSError:
        return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("logdir")
    parser.add_argument("--threads", type=int, default=15)
    parser.add_argument("--memory", type=float, default=44)
    parser.add_argument("--label", default="steps")
    args = parser.parse_args()

    steps = read_table(args.table)
    for step in steps:
        if step["threads"] > args.threads or step["memory"] > args.memory:
            sys.exit(f"run_steps: step {step['name']} can never fit into {args.threads} threads and {args.memory} GB")
    os.makedirs(args.logdir, exist_ok=True)
    for step in steps:
        old_log = os.path.join(args.logdir, step["name"] + ".log")
        if os.path.exists(old_log):
            os.remove(old_log)

    state = {step["name"]: "waiting" for step in steps}
    running = {}
    results = {}
    start = time.time()
    label = args.label

    def elapsed():
        return time.time() - start

    while True:
        # steps behind a failed one are never run
        for step in steps:
            if state[step["name"]] == "waiting" and any(state[need] == "failed" for need in step["needs"]):
                state[step["name"]] = "failed"
                failed_needs = [need for need in step["needs"] if state[need] == "failed"]
                results[step["name"]] = None
                print(f"{label}: {step['name']} FAILED, not run because {', '.join(failed_needs)} failed", flush=True)

        used_threads = sum(entry["step"]["threads"] for entry in running.values())
        used_memory = sum(entry["step"]["memory"] for entry in running.values())
        for step in steps:
            if state[step["name"]] != "waiting":
                continue
            if not all(state[need] == "passed" for need in step["needs"]):
                continue
            if used_threads + step["threads"] > args.threads or used_memory + step["memory"] > args.memory:
                continue
            log = open(os.path.join(args.logdir, step["name"] + ".log"), "w")
            process = subprocess.Popen(["bash", "-c", step["command"]], stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL)
            running[process.pid] = {"step": step, "log": log, "began": elapsed()}
            state[step["name"]] = "running"
            used_threads += step["threads"]
            used_memory += step["memory"]
            print(f"== {step['name']} started at {elapsed():.0f} s ({step['threads']} threads, "
                  f"{used_threads} of {args.threads} in use)", flush=True)

        if not running:
            break

        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        entry = running.pop(pid)
        entry["log"].close()
        step = entry["step"]
        ended = elapsed()
        code = os.waitstatus_to_exitcode(status)
        results[step["name"]] = {
            "began": entry["began"], "wall": ended - entry["began"],
            "cpu": usage.ru_utime + usage.ru_stime, "rss_gb": usage.ru_maxrss / 1048576,
        }
        log_path = os.path.join(args.logdir, step["name"] + ".log")
        if code == 0:
            state[step["name"]] = "passed"
            for line in tail(log_path, 3):
                print("   " + line.rstrip())
            print(f"{label}: {step['name']} passed in {ended - entry['began']:.0f} s", flush=True)
        else:
            state[step["name"]] = "failed"
            for line in tail(log_path, 40):
                print("   " + line.rstrip())
            print(f"{label}: {step['name']} FAILED (exit {code}) after {ended - entry['began']:.0f} s", flush=True)

    total = elapsed()
    with open(os.path.join(args.logdir, "times.txt"), "w") as table:
        table.write(f"{'step':24} {'start_s':>8} {'wall_s':>8} {'cpu_s':>9} {'threads':>7} {'peak_gb':>7}  result\n")
        for step in steps:
            result = results.get(step["name"])
            if result is None:
                table.write(f"{step['name']:24} {'-':>8} {'-':>8} {'-':>9} {step['threads']:>7} {'-':>7}  not run\n")
                continue
            table.write(f"{step['name']:24} {result['began']:8.0f} {result['wall']:8.0f} {result['cpu']:9.0f} "
                        f"{step['threads']:>7} {result['rss_gb']:7.1f}  {state[step['name']]}\n")
        cpu = sum(result["cpu"] for result in results.values() if result)
        table.write(f"{'all':24} {0:8.0f} {total:8.0f} {cpu:9.0f}\n")
    print(open(os.path.join(args.logdir, "times.txt")).read(), end="")

    # the last line of each log, in table order
    for step in steps:
        last = tail(os.path.join(args.logdir, step["name"] + ".log"), 1)
        last = last[0].rstrip() if last else "(no log)"
        print(f"{step['name']:24} {state[step['name']]:8} {last}")

    failed = [step["name"] for step in steps if state[step["name"]] != "passed"]
    passed = len(steps) - len(failed)
    if failed:
        print(f"{label}: FAILED: {' '.join(failed)}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
