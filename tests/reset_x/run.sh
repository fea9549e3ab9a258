#!/bin/bash
# Four-state reset check of the top-level RTL: no control output unknown after both resets.
# Usage: tests/reset_x/run.sh BUILD_FOLDER
# RESET_X_REPLACE lists RTL files that take the place of the design's files of the same name.
set -euo pipefail

usage="usage: tests/reset_x/run.sh BUILD_FOLDER"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)
cd "$root"

fail() {
  echo "reset x: $*"
  echo "reset x: FAIL"
  exit 1
}

# RTL as design.json lists it, with any replacements
rtl=""
replaced=0
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  for replacement in ${RESET_X_REPLACE:-}; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "reset x: $file replaced by $replacement"
      file=$replacement
      replaced=$((replaced + 1))
    fi
  done
  [ -s "$file" ] || fail "missing $file"
  rtl="$rtl $file"
done
if [ "$replaced" -ne "$(echo ${RESET_X_REPLACE:-} | wc -w)" ]; then
  fail "a file of RESET_X_REPLACE names no design file"
fi

# Kit models of the memories and of the clock gate cell
macros=$(python3 -c 'import json; print(" ".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_")))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  models="$models $sram/$macro.v"
done

# One run from an unknown state, then runs from random start states, in which
# the design holds no unknown bit and the checks of the values still apply.
# Each runs at both speed grades: rst_n is held for a count of clk cycles and
# trst_n for one TCK period, so the gap between their releases moves with the grade.
status=0
for period in 6.667 7.889; do
  for run in unknown random1 random2 random3; do
    start=$(date +%s)
    options=(--top reset_x_tb --no-timing --define FUNCTIONAL)
    case $run in
      unknown) options+=(--seed 1) ;;
      random*) options+=(--seed "${run#random}" --random-start gifhorn) ;;
    esac
    log=$build/${run}_$period.log
    run_status=0
    timeout 300 tools/simulate.sh "${options[@]}" $models $rtl tests/reset_x/reset_x_tb.sv "+period_ns=$period" \
      > "$log" 2>&1 || run_status=$?
    seconds=$(( $(date +%s) - start ))
    ran=$(sed -n 's/^clk period \([0-9.]*\) ns$/\1/p' "$log")
    if [ "$run_status" -ne 0 ] || [ "$(grep -c '^RESET X PASS' "$log")" -ne 1 ] || [ "$ran" != "$period" ]; then
      grep -v '^ *$' "$log" | tail -15
      echo "reset x: $run start state at $period ns: FAIL (status $run_status, clk period ${ran:-not printed} ns," \
        "$seconds s, see $log)"
      status=1
    else
      echo "reset x: $run start state at $period ns: $(grep '^falling clk edges' "$log"), PASS in $seconds s"
    fi
  done
done

if [ "$status" -ne 0 ]; then
  echo "reset x: FAIL"
  exit 1
fi
echo "reset x: PASS"
