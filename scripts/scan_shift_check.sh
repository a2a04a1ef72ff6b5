#!/usr/bin/env bash
# Scan shift check of a stitched level, simulated on its own netlist

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
chain_limit=300

level=psc_beam
db=""
edit=""
name=""
while [[ $# -gt 0 ]]; do
  case $1 in
    psc_beam | psc_top) level=$1 ;;
    --db) db=$(realpath -s "$2"); shift ;;
    --edit) edit=$(realpath -s "$2"); shift ;;
    --name) name=$2; shift ;;
    *)
      echo "usage: $0 [psc_beam | psc_top] [--db FILE] [--edit FILE] [--name NAME]" >&2
      exit 2
      ;;
  esac
  shift
done

work=$root/build/checks/scan_shift/${name:-$level}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "scan_shift_check: FAIL ($level) $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Stitched database, the latest stage that the flow has written
if [[ $level == psc_beam ]]; then
  results=$root/build/beam_flow/results/asap7/psc_beam/base
else
  results=$root/build/top_flow/results/asap7/psc_top/base
  # The ECO variant's database is the top's final one
  if [[ -z $db && -f $root/build/top_flow/results/asap7/psc_top/eco/6_final.odb ]]; then
    db=$root/build/top_flow/results/asap7/psc_top/eco/6_final.odb
  fi
fi
if [[ -z $db ]]; then
  for stage in 6_final 5_route 4_cts 3_place 3_3_place_gp; do
    if [[ -f $results/$stage.odb ]]; then
      db=$results/$stage.odb
      break
    fi
  done
fi
[[ -f $db ]] || fail "no stitched database in $results"

# The top's partitions are simulated on the partition's own netlist, so the
# partition is checked first
extra_libs=""
extra_sources=()
partition_chains=""
if [[ $level == psc_top ]]; then
  beam_work=$root/build/checks/scan_shift/psc_beam
  [[ -f $beam_work/netlist.v && -f $beam_work/chains.txt ]] || fail "run the psc_beam check first"
  beam_lib=${BEAM_VIEWS:-$root/build/beam_flow/views}/psc_beam_slow.lib
  [[ -f $beam_lib ]] || fail "no psc_beam abstract $beam_lib"
  extra_libs="$beam_lib $platform/lib/NLDM/fakeram_256x64.lib"
  extra_sources=("$beam_work/netlist.v" "$root/rtl/sim/fakeram_256x64.sv")
  partition_chains=$beam_work/chains.txt
fi

# Chains, domains and netlist
echo "scan_shift_check: $level from $db${edit:+, edited by $edit}"
start=$(date +%s)
SCAN_WORK=$work SCAN_DB=$db SCAN_EDIT=$edit SCAN_SDC=$root/constraints/$level.sdc \
  SCAN_EXTRA_LIBS="$extra_libs" PLATFORM_DIR=$platform \
  openroad -no_init -no_splash -exit -threads 2 -log "$work/openroad.log" \
  "$root/scripts/scan_shift_check.tcl" > /dev/null 2>&1
status=$?
grep -E '^(\[ERROR|Error|scan_)' "$work/openroad.log"
[[ $status -eq 0 && -f $work/chains.txt && -f $work/netlist.v ]] || fail "chain extraction failed, see $work/openroad.log"

# Kit cell models, RVT views renamed for the LVT and SLVT cells, UDPs once
models=$work/asap7_cells.v
python3 - "$models" "$platform/verilog/stdcell" <<'EOF' || fail "cell models not written"
import glob
import re
import sys

out = open(sys.argv[1], "w")
primitives = set()
cells = []
files = [sorted(glob.glob(f"{sys.argv[2]}/asap7sc7p5t_{group}_RVT_TT_*.v"))
         for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")]
if not all(files):
    sys.exit("missing cell models")
for path in [found[-1] for found in files] + [f"{sys.argv[2]}/empty.v"]:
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

# Shift simulation
chains=$(grep -c -v '^total' "$work/chains.txt")
longest=$(awk -F'\t' '$1 != "total" && $2 > max {max = $2} END {print max + 0}' "$work/chains.txt")
if [[ -n $partition_chains ]]; then
  partition_longest=$(awk -F'\t' '$1 != "total" && $2 > max {max = $2} END {print max + 0}' "$partition_chains")
  longest=$((longest + partition_longest))
fi
cycles=$(( 2 * (longest > chain_limit ? longest : chain_limit) + 16 ))
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
    -DSCAN_CHAINS=$chains -DSCAN_CYCLES=$cycles \
    "$root/scripts/scan_shift_tb.sv" "$work/netlist.v" "${extra_sources[@]}" -l "$models" \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "compile error, see $work/compile.log"
fi
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | grep -i -e error -e sorry -e warning)
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -20
  fail "unexpected compiler messages, see $work/compile.log"
fi
vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 || fail "simulator exit $?, see $work/simulation.log"
grep -q '^SHIFTED' "$work/simulation.log" || fail "simulation did not finish, see $work/simulation.log"
seconds=$(( $(date +%s) - start ))

# Table and verdict
python3 - "$work/chains.txt" "$work/simulation.log" "$chain_limit" "$level" "$seconds" "$partition_chains" <<'EOF'
import re
import sys

chains_file, log_file, limit, level, seconds, partition_file = sys.argv[1:7]
limit = int(limit)


def read_chains(path):
    chains = {}
    total = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "total":
            total = (int(fields[1]), int(fields[2]))
            continue
        chain, flops, inverted, domains, segments, problem = fields
        chains[int(chain)] = {
            "flops": int(flops),
            "inverted": int(inverted),
            "domains": [d for d in domains.split("+") if d],
            "segments": [s for s in segments.split("+") if s],
            "problem": problem,
        }
    return chains, total


chains, total = read_chains(chains_file)
partition = read_chains(partition_file)[0] if partition_file else {}

measured = {}
for line in open(log_file):
    match = re.match(r"CHAIN (\d+) length (-?\d+) inverted (\d) checked (\d+) wrong (\d+) unknown (\d+)", line)
    if match:
        values = [int(v) for v in match.groups()]
        measured[values[0]] = dict(zip(("length", "inverted", "checked", "wrong", "unknown"), values[1:]))

failed = 0
print(f"{'chain':>5} {'length':>6} {'flops':>5}  {'domain':<18} verdict")
for number in sorted(chains):
    chain = chains[number]
    flops = chain["flops"]
    inverted = chain["inverted"]
    domains = list(chain["domains"])
    problems = []
    if chain["problem"]:
        problems.append(chain["problem"])

    # Partition segments count with the partition's own chain
    for segment in chain["segments"]:
        index = int(re.search(r"scan_in\[(\d+)\]", segment).group(1))
        inner = partition.get(index)
        if inner is None or inner["problem"]:
            problems.append(f"partition chain {segment} broken")
            continue
        flops += inner["flops"]
        inverted ^= inner["inverted"]
        domains += [d for d in inner["domains"] if d not in domains]

    result = measured.get(number)
    length = "-"
    if result is None:
        problems.append("not simulated")
    elif result["length"] < 0:
        problems.append("scan_out never known: broken")
    elif result["length"] == 0:
        length = 0
        problems.append("scan_out follows no flop")
    else:
        length = result["length"]
        if result["wrong"] or result["unknown"]:
            problems.append(f"{result['wrong'] + result['unknown']} of {result['checked']} shifted bits wrong")
        if length != flops:
            problems.append(f"measured {length}, {flops} scan flops on the chain")
        if result["inverted"] != inverted:
            problems.append("polarity differs from the netlist")
    if flops > limit:
        problems.append(f"over {limit} flops")
    if not flops:
        problems.append("no scan flops")
    elif len(domains) != 1 or any(":" in d or d == "none" for d in domains):
        problems.append("crosses domains")
    verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
    failed += bool(problems)
    print(f"{number:>5} {length:>6} {flops:>5}  {'+'.join(domains) or '-':<18} {verdict}")

on_chains, scan_flops = total
if on_chains != scan_flops:
    print(f"{scan_flops - on_chains} of {scan_flops} scan flops are on no chain")
    failed += 1

status = "PASS" if not failed else "FAIL"
print(f"scan_shift_check: {status} ({level}) {len(chains)} chains, {on_chains} of {scan_flops} scan flops, "
      f"{failed} failing, in {seconds} s")
sys.exit(0 if not failed else 1)
EOF
