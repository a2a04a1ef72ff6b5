#!/usr/bin/env bash
# Flat timing of the routed top in both modes at both corners
# Needs TOP_NETLIST, BEAM_NETLIST, TOP_SPEF_SLOW, TOP_SPEF_FAST, BEAM_SPEF_SLOW,
# BEAM_SPEF_FAST and FLAT_OUT; FLAT_REFERENCE_CASE and FLAT_CASE are passed
# on to every session.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
for name in TOP_NETLIST BEAM_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST BEAM_SPEF_SLOW BEAM_SPEF_FAST FLAT_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "flat_timing: $name is not set"
    exit 1
  fi
done
for name in TOP_NETLIST BEAM_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST BEAM_SPEF_SLOW BEAM_SPEF_FAST; do
  if [ ! -s "${!name}" ]; then
    echo "flat_timing: ${!name} ($name) is missing"
    exit 1
  fi
done
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/*.summary

# One sta session for each corner and mode, side by side
pids=()
for corner in slow fast; do
  for mode in func shift; do
    FLAT_CORNER=$corner FLAT_MODE=$mode \
      timeout 3600 sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
      > "$FLAT_OUT/${corner}_${mode}.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# A session that stopped early leaves no END line
failed=0
for corner in slow fast; do
  for mode in func shift; do
    summary="$FLAT_OUT/${corner}_${mode}.summary"
    if [ -f "$summary" ]; then
      sed "s/^/${corner} ${mode} /" "$summary" | grep -v ' END$'
    fi
    if [ ! -f "$summary" ] || [ "$(tail -n 1 "$summary")" != END ]; then
      echo "FAIL ${corner}_${mode}: the session did not finish (see ${corner}_${mode}.log)"
      failed=1
      continue
    fi
    if grep -q '^FAIL' "$summary"; then
      failed=1
    fi
  done
done
if [ "$status" -ne 0 ]; then
  echo "flat_timing: an sta session exited with an error"
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
