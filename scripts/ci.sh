#!/usr/bin/env bash
# every check of continuous integration, side by side; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
python3 scripts/run_steps.py scripts/ci.steps build/ci --label ci --threads 15 --memory 44
