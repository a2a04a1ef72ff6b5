#!/usr/bin/env bash
# Both levels from a clean build to GDS, then sign-off and the own checks.
# Every step runs even after a failure, so that one run lists all misses.
# Logs and results are in build/signoff_all/.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.result
start=$(date +%s)

beam_results=build/beam_flow/results/asap7/psc_beam/base
top_results=build/top_flow/results/asap7/psc_top/eco

step() {
  local name=$1
  shift
  local began
  began=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - began )) s" | tee "$out/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - began )) s" | tee "$out/$name.result"
    tail -n 20 "$out/$name.log" | sed "s/^/  $name: /"
  fi
}

# Partition
step beam_layout make -C flow/psc_beam finish
step beam_views make -C flow/psc_beam abstract

# The partition's sign-off and own checks run on its cores beside the top
(
  step beam_signoff taskset -c 0-5 signoff run signoff/psc_beam.toml --release -j 6
  step beam_scan_shift taskset -c 0-5 scripts/scan_shift_check.sh psc_beam --db "$beam_results/6_final.odb"
  step beam_floorplan make -C flow/psc_beam check CHECK_DB="$root/$beam_results/6_final.odb" CHECK_ROUTED=1
) &
beam_checks=$!

# Top
step top_layout make -C flow/psc_top finish
step top_eco make -C flow/psc_top eco
wait $beam_checks
step top_signoff signoff run signoff/psc_top.toml --release -j 6

# Own checks on the final layouts, and hand-off views
flat_env=(
  TOP_NETLIST=build/signoff/psc_top/layout/final.v
  TOP_SPEF_SLOW=build/signoff/psc_top/parasitics/SS.spef
  TOP_SPEF_FAST=build/signoff/psc_top/parasitics/FF.spef
  BEAM_NETLIST=build/signoff/psc_beam/layout/final.v
  BEAM_SPEF_SLOW=build/signoff/psc_beam/parasitics/SS.spef
  BEAM_SPEF_FAST=build/signoff/psc_beam/parasitics/FF.spef
)
(
  step top_scan_shift scripts/scan_shift_check.sh psc_top --db "$top_results/6_final.odb"
  step handoff make handoff
  step hold_causes make hold-causes HOLD_OUT=build/signoff_all/hold_causes
) &
side_checks=$!
step flat_timing env "${flat_env[@]}" FLAT_OUT="$out/flat" scripts/flat_timing.sh
step views_flat env "${flat_env[@]}" BEAM_VIEW_SLOW=build/beam_flow/views/psc_beam_slow.lib \
  BEAM_VIEW_FAST=build/beam_flow/views/psc_beam_fast.lib \
  VIEWS_FLAT_OUT="$out/views_flat" scripts/views_flat.sh
step layout_figures env BEAM_ODB="$beam_results/6_final.odb" TOP_ODB="$top_results/6_final.odb" \
  openroad -exit -no_init scripts/layout_figures.tcl
step clock_slew env BEAM_ODB="$beam_results/6_final.odb" BEAM_SPEF="$beam_results/6_final.spef" \
  TOP_ODB="$top_results/6_final.odb" TOP_SPEF="$top_results/6_final.spef" BEAM_VIEWS=build/beam_flow/views \
  SLEW_OUT="$out/clock_slew" scripts/clock_slew_check.sh
step fourstate scripts/fourstate_check.sh
wait $side_checks

passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "signoff: $(( $(date +%s) - start )) s"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
