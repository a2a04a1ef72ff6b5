#!/usr/bin/env bash
# The partition's slow view against flat timing on the forty worst partition
# inputs: flat slack minus view slack, in the slow func session
# Needs TOP_NETLIST, TOP_SPEF_SLOW, TOP_SPEF_FAST, BEAM_NETLIST, BEAM_SPEF_SLOW,
# BEAM_SPEF_FAST, BEAM_VIEW_SLOW and VIEWS_FLAT_OUT.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
for name in TOP_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST BEAM_NETLIST BEAM_SPEF_SLOW BEAM_SPEF_FAST BEAM_VIEW_SLOW VIEWS_FLAT_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "views_flat: $name is not set"
    exit 1
  fi
done
out=$VIEWS_FLAT_OUT
rm -rf "$out"
mkdir -p "$out"
export PARTITION_PINS=$out/partition_pins.txt

PARTITION_SIDE=view timeout 1800 sta -no_init -no_splash -exit "$root/scripts/partition_inputs.tcl" \
  > "$out/view.log" 2>&1 || { echo "views_flat: the view session failed, see $out/view.log"; exit 1; }
PARTITION_SIDE=flat FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT=$out/flat FLAT_CASE=$root/scripts/partition_inputs.tcl \
  timeout 3600 sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
  > "$out/flat.log" 2>&1 || { echo "views_flat: the flat session failed, see $out/flat.log"; exit 1; }

if [ ! -s "$PARTITION_PINS.flat" ] || [ "$(wc -l < "$PARTITION_PINS.flat")" -ne 41 ]; then
  echo "views_flat: no reading of forty pins in $PARTITION_PINS.flat"
  exit 1
fi
sort -k4 -g "$PARTITION_PINS.flat" | head -n 8
awk 'NR > 1 { if (min == "" || $4 < min) min = $4; if (max == "" || $4 > max) max = $4 }
  END { printf "views_flat: flat minus view over %d pins: %.1f to %.1f ps\n", NR - 1, min, max
        exit (min < -5.0) }' "$PARTITION_PINS.flat"
