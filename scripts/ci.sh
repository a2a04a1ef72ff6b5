#!/usr/bin/env bash
# Checks of every landing: function and sign-off groups on the sources, the
# partition through placement, the top through placement, and own checks.
# Two lanes run side by side; each step's log is in build/ci/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result
start=$(date +%s)

# Flow folders are absolute, because the flow runs from its own folder
beam_work=$root/build/beam_flow/ci
beam_db=$beam_work/results/asap7/psc_beam/base/3_place.odb
top_work=$root/build/top_flow/ci
top_db=$top_work/results/asap7/psc_top/base/3_place.odb

step() {
  local name=$1
  shift
  local began
  began=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - began )) s" | tee "$out/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - began )) s" | tee "$out/$name.result"
    tail -n 40 "$out/$name.log" | sed "s/^/  $name: /"
  fi
}

# Function lane
function_lane() {
  step lock signoff lock
  step top_function signoff run signoff/psc_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
  step beam_function signoff run signoff/psc_beam.toml --only lock,design,bench,coverage,mutants --out "$out/beam_function"
  step model_selftest scripts/model_selftest.sh
  step fourstate scripts/fourstate_check.sh
}

# Layout lane
layout_lane() {
  step beam_place env BEAM_CI_WORK="$beam_work" scripts/beam_ci.sh
  step beam_scan_shift scripts/scan_shift_check.sh psc_beam --db "$beam_db"
  step beam_early signoff run signoff/psc_beam.toml --early "$beam_db" --out "$out/beam_early"
  step beam_cts make -C flow/psc_beam cts WORK_HOME="$beam_work"
  step beam_abstract make -C flow/psc_beam abstract WORK_HOME="$beam_work" ABSTRACT_STAGE=cts
  step top_place make -C flow/psc_top place WORK_HOME="$top_work" BEAM_VIEWS="$beam_work/views"
  step top_floorplan env TOP_ODB="$top_db" openroad -exit -no_init scripts/top_floorplan_check.tcl
  step top_early signoff run signoff/psc_top.toml --early "$top_db" --out "$out/top_early" -D beam_views="build/beam_flow/ci/views"
}

function_lane > "$out/function_lane.txt" 2>&1 &
function_pid=$!
layout_lane > "$out/layout_lane.txt" 2>&1 &
layout_pid=$!
wait "$function_pid" "$layout_pid"

cat "$out/function_lane.txt" "$out/layout_lane.txt"
passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "ci: $(( $(date +%s) - start )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
