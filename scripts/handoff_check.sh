#!/usr/bin/env bash
# Read-back of the hand-off views of both levels
# Usage: scripts/handoff_check.sh [--case SDC] [DIR]   (DIR defaults to build/handoff)
# With --case, the SDC file is appended to each level's func SDC in a scratch
# copy of DIR, as a deliberate fault. Logs go to DIR/check, or to
# HANDOFF_CHECK_WORK if set.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
levels=${HANDOFF_CHECK_LEVELS:-psc_beam psc_top}

fault=""
if [ "${1:-}" = "--case" ]; then
  fault=$(realpath "$2")
  shift 2
fi
views=$(realpath -m "${1:-$root/build/handoff}")
work=$(realpath -m "${HANDOFF_CHECK_WORK:-$views/check}")
rm -rf "$work"
mkdir -p "$work"

# Kit views, as the flow has them: cells from the partition's settings, the
# SRAM from the top's
flow_value() {
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$root/flow/$1/config.mk" \
    WORK_HOME="$work/flow" "print-$2" | sed -n "s/^$2: //p"
}
export CHECK_TECH_LEF=$(flow_value psc_beam TECH_LEF)
export CHECK_CELL_LEFS="$(flow_value psc_beam SC_LEF) $(flow_value psc_beam ADDITIONAL_LEFS)"
export CHECK_LIBS_slow=$(flow_value psc_beam SLOW_LIB_FILES)
export CHECK_LIBS_typical=$(flow_value psc_beam TYPICAL_LIB_FILES)
export CHECK_LIBS_fast=$(flow_value psc_beam FAST_LIB_FILES)
export CHECK_PLATFORM_TCL=$(flow_value psc_beam PLATFORM_TCL)
sram_lef=$(flow_value psc_top SRAM_LEF)
sram_lib=$(flow_value psc_top SRAM_LIB)
for name in CHECK_TECH_LEF CHECK_CELL_LEFS CHECK_LIBS_slow CHECK_LIBS_typical CHECK_LIBS_fast CHECK_PLATFORM_TCL; do
  if [ -z "${!name// /}" ]; then
    echo "FAIL kit: the flow gave no $name"
    exit 1
  fi
done
if [ -z "$sram_lef" ] || [ -z "$sram_lib" ]; then
  echo "FAIL kit: the flow gave no SRAM views"
  exit 1
fi

# Deliberate fault in a scratch copy
if [ -n "$fault" ]; then
  for level in $levels; do
    mkdir -p "$work/case/$level"
    for file in "$views/$level"/*; do
      ln -s "$file" "$work/case/$level/"
    done
    rm -f "$work/case/$level/${level}_func.sdc"
    cat "$views/$level/${level}_func.sdc" "$fault" > "$work/case/$level/${level}_func.sdc"
  done
  views=$work/case
fi

# GDS cell lists
for level in $levels; do
  timeout 600 "$python" - "$views/$level/$level.gds" "$work/$level.gds_cells" <<'EOF' > "$work/$level.gds.log" 2>&1
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
with open(sys.argv[2], "w") as out:
    for cell in layout.top_cells():
        out.write(f"top {cell.name}\n")
    for index in range(layout.cells()):
        out.write(f"cell {layout.cell(index).name}\n")
EOF
done

# One session for the views of a level, and one for each SDC
failed=0
for level in $levels; do
  macro_lefs=""
  declare -A macro_libs=([slow]="" [typical]="" [fast]="")
  if [ "$level" = psc_top ]; then
    macro_lefs="$sram_lef $views/psc_beam/psc_beam.lef"
    for corner in slow typical fast; do
      macro_libs[$corner]="$sram_lib $views/psc_beam/psc_beam_$corner.lib"
    done
  fi
  for part in views sdc:func sdc:shift; do
    name=$level.${part/:/_}
    CHECK_LEVEL=$level CHECK_DIR=$views/$level CHECK_PART=${part%%:*} CHECK_MODE=${part#*:} \
    CHECK_GDS_CELLS=$work/$level.gds_cells CHECK_MACRO_LEFS=$macro_lefs \
    CHECK_MACRO_LIBS_slow=${macro_libs[slow]} CHECK_MACRO_LIBS_typical=${macro_libs[typical]} \
    CHECK_MACRO_LIBS_fast=${macro_libs[fast]} \
      timeout 1800 openroad -no_init -no_splash -exit "$root/scripts/handoff_check.tcl" \
      > "$work/$name.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) |^  ' "$work/$name.log"
    if [ "$(tail -n 1 "$work/$name.log")" != END ]; then
      echo "FAIL $level $part: the session did not finish (exit $status, see $work/$name.log)"
      failed=1
    elif [ "$status" -ne 0 ] || grep -q '^FAIL ' "$work/$name.log"; then
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "handoff_check: FAIL"
  exit 1
fi
echo "handoff_check: PASS"
