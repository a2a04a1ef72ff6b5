#!/usr/bin/env bash
# One views-2 trial: the forty worst partition inputs through the slow view
# and flat, in the slow func session (scripts/partition_inputs.tcl)
# Usage: run_trial.sh OUT_DIR, with TOP_NETLIST, TOP_SPEF_SLOW, TOP_SPEF_FAST,
# BEAM_NETLIST, BEAM_SPEF_SLOW, BEAM_SPEF_FAST and BEAM_VIEW_SLOW set, and
# VIEW_TRIAL_CASE (a file sourced in both sessions before the constraints)
# and VIEW_TRIAL_CELL (for driver_swap.tcl) set or empty.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$1
mkdir -p "$out"
export PARTITION_PINS=$out/partition_pins.txt
PARTITION_SIDE=view sta -no_init -no_splash -exit "$here/view_side.tcl" > "$out/view.log" 2>&1
PARTITION_SIDE=flat FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT=$out/flat \
  FLAT_REFERENCE_CASE=${VIEW_TRIAL_CASE:-} FLAT_CASE=$here/../partition_inputs.tcl \
  sta -no_init -no_splash -exit "$here/../flat_timing.tcl" > "$out/flat.log" 2>&1
test -s "$out/partition_pins.txt.flat"
sort -k4 -g "$out/partition_pins.txt.flat" | head -n 8
awk 'NR > 1 { if (min == "" || $4 < min) min = $4; if (max == "" || $4 > max) max = $4 }
  END { printf "flat minus view over %d pins: %.1f to %.1f ps\n", NR - 1, min, max }' "$out/partition_pins.txt.flat"
