#!/usr/bin/env bash
# Reference model's building blocks against hand and Python figures
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/model_selftest
mkdir -p "$work"
python3 tests/cases/gold_reference.py --check tests/cases/psc_model_selftest.sv
verilator --binary --timing -Wno-fatal -j 2 model/psc_model_pkg.sv tests/cases/psc_model_selftest.sv \
  --top-module psc_model_selftest -Mdir "$work" > "$work/build.log"
"$work/Vpsc_model_selftest" | tee "$work/run.log"
grep -q "model self-test: [0-9]* passed, 0 failed" "$work/run.log"
