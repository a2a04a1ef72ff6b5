#!/usr/bin/env bash
# Four-state reset check of psc_top on Icarus Verilog, RTL or flow netlists

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_verilog=$flow_home/platforms/asap7/verilog/stdcell

mode=rtl
patch=""
beam_netlist=""
top_netlist=""
case "${1:-}" in
  "") ;;
  --patch)
    mode=patch
    patch=$(realpath "${2:?--patch needs a file}")
    ;;
  --netlist)
    mode=netlist
    beam_netlist=${2:-}
    top_netlist=${3:-}
    ;;
  *)
    echo "usage: $0 [--patch FILE | --netlist [BEAM_NETLIST TOP_NETLIST]]" >&2
    exit 2
    ;;
esac

work=$root/build/checks/fourstate/$mode
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "fourstate_check: FAIL ($mode) $*"
  exit 1
}

for tool in iverilog vvp python3 patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Kit cell models
# Only the RVT views ship as Verilog, so the LVT and SLVT cells of a netlist
# are the same models under their own names. The UDPs that every file repeats
# are kept once.
models=$work/asap7_cells.v
kit_files=()
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$kit_verilog"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [[ -n $file ]] || fail "no $group cell models in $kit_verilog"
  kit_files+=("$file")
done
[[ -f $kit_verilog/empty.v ]] || fail "no empty.v in $kit_verilog"
python3 - "$models" "${kit_files[@]}" "$kit_verilog/empty.v" <<'EOF' || fail "cell models not written"
import re
import sys

out = open(sys.argv[1], "w")
primitives = set()
cells = []
for path in sys.argv[2:]:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        if match.group(1) not in primitives:
            primitives.add(match.group(1))
            out.write(match.group(0) + "\n\n")
    cells.append(re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M))
for suffix in ("R", "L", "SL"):
    for text in cells:
        out.write("`timescale 1ns/10ps\n")
        out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text) + "\n")
EOF

# Design sources
case $mode in
  rtl | patch)
    rtl=$root/rtl
    if [[ $mode == patch ]]; then
      cp -r "$root/rtl" "$work/rtl"
      (cd "$work" && patch -p1 --quiet < "$patch") || fail "patch $patch does not apply"
      rtl=$work/rtl
    fi
    sources=("$rtl"/common/*.sv "$rtl"/beam/*.sv "$rtl"/top/*.sv "$rtl/sim/fakeram_256x64.sv")
    ;;
  netlist)
    beam_results=$root/build/beam_flow/results/asap7/psc_beam/base
    top_results=$root/build/top_flow/results/asap7/psc_top
    for stage in 6_final 1_2_yosys; do
      [[ -z $beam_netlist && -f $beam_results/$stage.v ]] && beam_netlist=$beam_results/$stage.v
      for variant in eco base; do
        [[ -z $top_netlist && -f $top_results/$variant/$stage.v ]] && top_netlist=$top_results/$variant/$stage.v
      done
    done
    [[ -f $beam_netlist ]] || fail "no psc_beam netlist"
    [[ -f $top_netlist ]] || fail "no psc_top netlist"
    sources=("$beam_netlist" "$top_netlist" "$root/rtl/sim/fakeram_256x64.sv")
    ;;
esac

# Compile
# Two kinds of Icarus message are known and harmless: the kit's specify blocks
# (timing only, not simulated) and sensitivity to whole vectors in always_comb.
if [[ $mode == netlist ]]; then
  echo "fourstate_check: netlists $beam_netlist and $top_netlist"
else
  echo "fourstate_check: $mode, ${#sources[@]} source files from $(dirname "$(dirname "${sources[0]}")")"
fi
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    "$root/tests/cases/fourstate_tb.sv" "${sources[@]}" -l "$models" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "compile error, see $work/compile.log"
fi
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path' \
  -e 'sorry: constant selects in always_\* processes' "$work/compile.log" | grep -i -e error -e sorry -e warning)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  fail "unexpected compiler messages, see $work/compile.log"
fi

# Simulate both scenarios side by side
start=$(date +%s)
scenarios=(all core)
pids=()
for scenario in "${scenarios[@]}"; do
  vvp -n "$work/fourstate.vvp" +scenario=$scenario > "$work/$scenario.log" 2>&1 &
  pids+=($!)
done
status=()
for pid in "${pids[@]}"; do
  wait "$pid"
  status+=($?)
done
seconds=$(( $(date +%s) - start ))

# Verdict
verdict=PASS
details=()
for index in "${!scenarios[@]}"; do
  scenario=${scenarios[$index]}
  log=$work/$scenario.log
  echo "--- $scenario"
  grep -e '^CHECK' "$log"
  grep -m 5 -e '^FAULT' "$log"
  grep -e '^SAMPLES' -e '^UNKNOWN' -e '^RESULT' "$log"
  samples=$(sed -n 's/^SAMPLES \([0-9]*\) .*/\1/p' "$log")
  if [[ ${status[$index]} -ne 0 ]]; then
    verdict=FAIL
    details+=("$scenario: simulator exit ${status[$index]}")
  elif grep -q "^RESULT pass $scenario\$" "$log"; then
    details+=("$scenario: ${samples} cycles clean")
  elif grep -q "^RESULT fail" "$log"; then
    verdict=FAIL
    unknown=$(sed -n 's/^UNKNOWN \([^ ]*\) .*/\1/p' "$log" | paste -sd, -)
    details+=("$scenario: unknown or wrong ${unknown:-outputs}")
  else
    verdict=FAIL
    details+=("$scenario: no result line")
  fi
done

summary=$(IFS=';'; echo "${details[*]}")
echo "fourstate_check: $verdict ($mode) ${summary//;/; } in ${seconds} s"
[[ $verdict == PASS ]]
