#!/usr/bin/env bash
# Beam partition in CI: a clean flow through placement, then its checks
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow="$root/flow/psc_beam"
work="${BEAM_CI_WORK:-$root/build/beam_flow/ci}"
logs="$work/logs/asap7/psc_beam/base"
start=$(date +%s)
status=0

make -C "$flow" WORK_HOME="$work" clean_all
make -C "$flow" WORK_HOME="$work" place

# Constraints in the flow's merged view and in both sign-off modes
for mode in flow func shift; do
  make -C "$flow" WORK_HOME="$work" ci_checks CHECK_MODE="$mode" || status=1
done

# A constraint that names an object the netlist lacks
unmatched=$(grep -hE "\[(WARNING|ERROR) STA-[0-9]+\] [a-z ]+ '[^']*' not found\.$" "$logs"/*.log | sort -u || true)
if [ -n "$unmatched" ]; then
  echo "FAIL sdc/unmatched:"
  echo "$unmatched"
  status=1
else
  echo "PASS sdc/unmatched: every SDC object was found"
fi

# Floorplan and scan targets
make -C "$flow" WORK_HOME="$work" check || status=1

echo "beam_ci: $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  echo "BEAM CI FAIL"
  exit 1
fi
echo "BEAM CI PASS"
