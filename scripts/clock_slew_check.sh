#!/usr/bin/env bash
# Clock-tree slew of both routed levels at every corner, in both modes
# Needs BEAM_ODB, BEAM_SPEF, TOP_ODB, TOP_SPEF, BEAM_VIEWS and SLEW_OUT.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
for name in BEAM_ODB BEAM_SPEF TOP_ODB TOP_SPEF BEAM_VIEWS SLEW_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "clock_slew_check: $name is not set"
    exit 1
  fi
done
mkdir -p "$SLEW_OUT"
rm -f "$SLEW_OUT"/*.summary

pids=()
for level in psc_beam psc_top; do
  if [ "$level" = psc_beam ]; then db=$BEAM_ODB; spef=$BEAM_SPEF; else db=$TOP_ODB; spef=$TOP_SPEF; fi
  for corner in slow typical fast; do
    for mode in func shift; do
      SLEW_LEVEL=$level SLEW_DB=$db SLEW_SPEF=$spef SLEW_VIEWS=$BEAM_VIEWS SLEW_CORNER=$corner SLEW_MODE=$mode \
        SLEW_OUT="$SLEW_OUT/${level}_${corner}_${mode}.summary" \
        timeout 1800 openroad -exit -no_init -no_splash "$root/scripts/clock_slew_check.tcl" \
        > "$SLEW_OUT/${level}_${corner}_${mode}.log" 2>&1 &
      pids+=($!)
    done
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# A session that stopped early leaves no END line
failed=0
for level in psc_beam psc_top; do
  for corner in slow typical fast; do
    for mode in func shift; do
      summary="$SLEW_OUT/${level}_${corner}_${mode}.summary"
      if [ ! -f "$summary" ] || [ "$(tail -n 1 "$summary")" != END ]; then
        echo "FAIL $level $corner $mode: the session did not finish (see ${level}_${corner}_${mode}.log)"
        failed=1
        continue
      fi
      grep -v '^END$' "$summary"
      grep -q '^FAIL' "$summary" && failed=1
    done
  done
done
if [ "$failed" -ne 0 ]; then
  echo "clock_slew_check: FAIL"
  exit 1
fi
echo "clock_slew_check: PASS"
