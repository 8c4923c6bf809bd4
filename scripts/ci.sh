#!/usr/bin/env bash
# every check of continuous integration, in order; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    tail -n 40 "build/ci/$name.log"
    echo "ci: $name FAILED"
  fi
}

run tables make --no-print-directory check-tables
run function make --no-print-directory ci-function
run synthesis make --no-print-directory synth

# ECO 1, on the patched sources and its synthesized netlist
run eco-sources make --no-print-directory eco-src
run eco-function make --no-print-directory ci-eco-function
run eco-synthesis make --no-print-directory eco-synth
run eco-equivalence make --no-print-directory eco-equiv
run eco-early make --no-print-directory ci-eco-early

# the speed grade mipgen_1250, on its patched sources and its placed layout
run grade-sources make --no-print-directory grade-src
run grade-function make --no-print-directory ci-grade-function
run grade-synthesis make --no-print-directory grade-synth
run grade-placement make --no-print-directory ci-grade-placed
run grade-placed make --no-print-directory ci-grade-placed-checks
run grade-floorplan make --no-print-directory ci-grade-floorplan
run grade-early make --no-print-directory ci-grade-early
run grade-equivalence make --no-print-directory ci-grade-equiv
run grade-selftest make --no-print-directory ci-grade-selftest
run grade-checks-selftest make --no-print-directory ci-grade-checks-selftest

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
