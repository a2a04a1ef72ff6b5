#!/usr/bin/env bash
# Both levels from a clean build to GDS, then sign-off and the own checks,
# for release 1.1 and for release 1.2, the spectrum ECO on it.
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

# Release 1.2's partition ECO needs only the partition just built, so it
# runs on the partition's cores beside release 1.1's top. Its scan check
# waits for release 1.1's top scan check, which reads the partition's.
eco=build/eco/spectrum
eco_beam=build/beam_flow/results/asap7/psc_beam/spectrum
eco_top=build/top_flow/results/asap7/psc_top/spectrum
(
  step eco_synth make eco-synth
  step eco_beam_layout make -C eco/spectrum fix
  step eco_frozen make -C eco/spectrum frozen-check
  step eco_views make -C eco/spectrum views
  step eco_beam_signoff taskset -c 0-5 signoff run signoff/psc_beam_spectrum.toml --release -j 6
) &
eco_partition=$!

step beam_signoff signoff run signoff/psc_beam.toml --release -j 6
step beam_scan_shift scripts/scan_shift_check.sh psc_beam --db "$beam_results/6_final.odb"

# Top
step top_layout make -C flow/psc_top finish
step top_eco make -C flow/psc_top eco
step top_signoff signoff run signoff/psc_top.toml --release -j 6

# Own checks on release 1.1's final layouts, and hand-off views, beside the
# ECO's top
(
  step top_scan_shift scripts/scan_shift_check.sh psc_top --db "$top_results/6_final.odb"
  step flat_timing env \
    TOP_NETLIST=build/signoff/psc_top/layout/final.v \
    TOP_SPEF_SLOW=build/signoff/psc_top/parasitics/SS.spef \
    TOP_SPEF_FAST=build/signoff/psc_top/parasitics/FF.spef \
    BEAM_NETLIST=build/signoff/psc_beam/layout/final.v \
    BEAM_SPEF_SLOW=build/signoff/psc_beam/parasitics/SS.spef \
    BEAM_SPEF_FAST=build/signoff/psc_beam/parasitics/FF.spef \
    FLAT_OUT="$out/flat" \
    scripts/flat_timing.sh
  step layout_figures env BEAM_ODB="$beam_results/6_final.odb" TOP_ODB="$top_results/6_final.odb" \
    openroad -exit -no_init scripts/layout_figures.tcl
  step fourstate scripts/fourstate_check.sh
  step handoff make handoff
) &
release_checks=$!

# Release 1.2's top: the view comparison needs release 1.1's top sign-off
wait $eco_partition
step eco_view_compare make -C eco/spectrum compare
step eco_top_gds make -C eco/spectrum top
step eco_top_signoff signoff run signoff/psc_top_spectrum.toml --release -j 6
wait $release_checks

# Own checks on the ECO design
eco_flat_env=(
  TOP_NETLIST=build/signoff/psc_top_spectrum/layout/final.v
  TOP_SPEF_SLOW=build/signoff/psc_top_spectrum/parasitics/SS.spef
  TOP_SPEF_FAST=build/signoff/psc_top_spectrum/parasitics/FF.spef
  BEAM_NETLIST=build/signoff/psc_beam_spectrum/layout/final.v
  BEAM_SPEF_SLOW=build/signoff/psc_beam_spectrum/parasitics/SS.spef
  BEAM_SPEF_FAST=build/signoff/psc_beam_spectrum/parasitics/FF.spef
)
(
  step eco_beam_scan_shift scripts/scan_shift_check.sh psc_beam --db "$eco_beam/6_final.odb"
  step eco_top_scan_shift scripts/scan_shift_check.sh psc_top --db "$eco_top/6_final.odb"
  step eco_handoff make eco-handoff
) &
eco_scan=$!
step eco_flat_timing env "${eco_flat_env[@]}" FLAT_OUT="$out/flat_spectrum" scripts/flat_timing.sh
step eco_views_flat env "${eco_flat_env[@]}" BEAM_VIEW_SLOW="$eco/views/psc_beam_slow.lib" \
  VIEWS_FLAT_OUT="$out/views_flat_spectrum" scripts/views_flat.sh
step eco_layout_figures env BEAM_ODB="$eco_beam/6_final.odb" TOP_ODB="$eco_top/6_final.odb" \
  openroad -exit -no_init scripts/layout_figures.tcl
step eco_fourstate scripts/fourstate_check.sh --patch eco/spectrum/rtl.patch
wait $eco_scan

passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "signoff: $(( $(date +%s) - start )) s"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
