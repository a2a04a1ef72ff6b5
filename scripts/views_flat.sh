#!/usr/bin/env bash
# The partition's timing views against flat timing at the partition pins
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
for name in TOP_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST BEAM_NETLIST BEAM_SPEF_SLOW BEAM_SPEF_FAST \
    BEAM_VIEW_SLOW BEAM_VIEW_FAST VIEWS_FLAT_OUT; do
  if [ -z "${!name:-}" ]; then
    echo "views_flat: $name is not set"
    exit 1
  fi
done
out=$VIEWS_FLAT_OUT
rm -rf "$out"
mkdir -p "$out"

# Sessions
# The flat session of a corner reads the pins that its view session chose,
# so the two run in turn, and the two corners run side by side.
corner_sessions() {
  local corner=$1
  local pins=$out/${corner}_pins.txt
  local began
  began=$(date +%s)
  if ! PARTITION_PINS=$pins PARTITION_SIDE=view PARTITION_CORNER=$corner \
      timeout 1800 sta -no_init -no_splash -exit "$root/scripts/partition_inputs.tcl" \
      > "$out/${corner}_view.log" 2>&1; then
    echo "views_flat: the $corner view session failed, see $out/${corner}_view.log"
    return 1
  fi
  echo "views_flat: $corner view session $(( $(date +%s) - began )) s"

  began=$(date +%s)
  if ! PARTITION_PINS=$pins PARTITION_SIDE=flat FLAT_CORNER=$corner FLAT_MODE=func FLAT_OUT=$out/flat \
      FLAT_CASE=$root/scripts/partition_inputs.tcl \
      timeout 5400 sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
      > "$out/${corner}_flat.log" 2>&1; then
    echo "views_flat: the $corner flat session failed, see $out/${corner}_flat.log"
    return 1
  fi
  echo "views_flat: $corner flat session $(( $(date +%s) - began )) s"
}

failures=()
corner_sessions slow &
slow_sessions=$!
corner_sessions fast &
fast_sessions=$!
wait $slow_sessions || failures+=("slow sessions")
wait $fast_sessions || failures+=("fast sessions")

# Categories
# A category whose rows and skipped pins do not add up to the pins that its
# view session listed has not been read in full, and fails.
category() {
  local title=$1
  local list=$2
  local expected=$3
  echo
  if [ ! -s "$list" ] || [ ! -f "$list.flat" ] || [ ! -f "$list.skipped" ] || [ ! -f "$list.one_sided" ]; then
    echo "views_flat: $title: no complete report in $list*"
    failures+=("$title not read")
    return
  fi

  local listed skipped one_sided range
  listed=$(grep -c . "$list")
  skipped=$(grep -c . "$list.skipped")
  one_sided=$(grep -c . "$list.one_sided")
  if ! range=$(tail -n +2 "$list.flat" | awk '
      NF != 6 { exit 1 }
      { for (field = 2; field <= 6; field++) if ($field !~ /^-?[0-9]+(\.[0-9]+)?$/) exit 1 }
      { if (NR == 1 || $4 < least) least = $4; if (NR == 1 || $4 > most) most = $4 }
      END { if (NR == 0) exit 1; printf "%d %.1f %.1f\n", NR, least, most }'); then
    echo "views_flat: $title: unreadable or empty rows in $list.flat"
    failures+=("$title not read")
    return
  fi
  local rows least most
  read -r rows least most <<< "$range"

  printf "views_flat: %s: %d pins, %d skipped, flat minus view %+.1f to %+.1f ps\n" \
    "$title" "$rows" "$skipped" "$least" "$most"
  head -n 1 "$list.flat"
  tail -n +2 "$list.flat" | sort -k4,4g | head -n 8
  if [ "$one_sided" -gt 0 ]; then
    echo "views_flat: $title: $one_sided pins timed in one session only"
    head -n 8 "$list.one_sided"
    failures+=("$title timed in one session only")
  fi
  if [ -n "$expected" ] && [ "$listed" -ne "$expected" ]; then
    echo "views_flat: $title: the view session listed $listed pins, not $expected"
    failures+=("$title incomplete")
  elif [ $(( rows + skipped + one_sided )) -ne "$listed" ]; then
    echo "views_flat: $title: $rows compared and $skipped skipped of $listed pins listed"
    failures+=("$title incomplete")
  fi
  if awk -v least="$least" 'BEGIN { exit !(least < -5.0) }'; then
    failures+=("$title below -5 ps")
  fi
}

category "inputs setup slow" "$out/slow_pins.txt" 40
category "outputs setup slow" "$out/slow_pins.txt.outputs" ""
category "inputs hold fast" "$out/fast_pins.txt" 40
category "outputs hold fast" "$out/fast_pins.txt.outputs" ""

echo
if [ ${#failures[@]} -eq 0 ]; then
  echo "views_flat: PASS, flat minus view at least -5 ps in every category"
else
  verdict=$(printf "%s, " "${failures[@]}")
  echo "views_flat: FAIL (${verdict%, })"
  exit 1
fi
