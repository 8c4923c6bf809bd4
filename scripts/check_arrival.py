#!/usr/bin/env python3
# Mean clk_core arrival of a stepping against A0's: usage check_arrival.py
#   REPORT.json [--design mipgen_l8_b0]
# Reads the sign-off figures of the functional mode at the three corners from
# the sign-off report of the level.
import argparse
import json
import math
import sys

# ps, A0's mean clk_core arrival in release 1.3's sign-off of mipgen_l8, its
# report's figures clock_arrival_clk_core_func_{SS,TT,FF}_ns
REFERENCE = {"SS": 255.7, "TT": 190.9, "FF": 154.4}
LIMIT = 10.0
FIGURE = "clock_arrival_clk_core_func_%s_ns"


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("report")
    parser.add_argument("--design")
    try:
        options = parser.parse_args()
    except SystemExit:
        raise SystemExit("FAIL usage: check_arrival.py REPORT.json [--design NAME]")
    try:
        with open(options.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit("FAIL sign-off report %s cannot be read: %s" % (options.report, error))
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise SystemExit("FAIL sign-off report %s has no figures" % options.report)

    failures = 0
    name = report.get("name")
    if options.design and name != options.design:
        print("FAIL report of %s, %s expected" % (name, options.design))
        failures += 1
    print("info %s, sign-off verdict %s, release %s" % (options.report, report.get("verdict"), report.get("release")))
    print("%-7s %12s %12s %10s %9s" % ("corner", "arrival ps", "A0 ps", "change ps", "limit ps"))
    lines = []
    for corner, reference in REFERENCE.items():
        value = report["figures"].get(FIGURE % corner)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            lines.append("FAIL %s: figure %s missing or not a number (%r)" % (corner, FIGURE % corner, value))
            failures += 1
            continue
        arrival = 1000.0 * value
        change = arrival - reference
        print("%-7s %12.1f %12.1f %+10.1f %9.1f" % (corner, arrival, reference, change, LIMIT))
        verdict = "ok  " if abs(change) <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        lines.append("%s %s: mean clk_core arrival %.1f ps, A0 %.1f ps, %+.1f ps, within %.0f ps" % (
            verdict, corner, arrival, reference, change, LIMIT))
    for line in lines:
        print(line)
    print("%s: %d of %d checks failed" % ("FAILED" if failures else "PASSED", failures,
                                          len(REFERENCE) + bool(options.design)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
