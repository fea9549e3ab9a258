#!/bin/bash
# Memory BIST through the TAP on the final netlists of the top and its four partitions, once clean and once with a stuck bit in each kind of macro.
# Usage: tests/mbist_gate/run.sh BUILD_FOLDER
# MBIST_GATE_PLUSARGS is added to every fault run. With +fault_expect=passed or
# +fault_release=never (bad inputs) the fault runs, and so the script, must fail.
# MBIST_GATE_TOP_NETLIST takes another top netlist, with the partition's as
# built, and MBIST_GATE_PARTITION_NETLIST another partition netlist.
# MBIST_GATE_SOURCES names a folder that holds the design.json, rtl/ and tb/
# to run it with, such as a patched copy.
set -euo pipefail

usage="usage: tests/mbist_gate/run.sh BUILD_FOLDER"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)
cd "$root"

fail() {
  echo "mbist gate: $*"
  echo "mbist gate: FAIL"
  exit 1
}

start=$(date +%s)
rm -rf "$build/inputs"
mkdir -p "$build/inputs"

# Netlists are copied first, so that a layout run that rewrites them cannot mix two runs
take() {
  [ -s "$1" ] || fail "missing $1"
  cp "$1" "$build/inputs/"
}
top_netlist=${MBIST_GATE_TOP_NETLIST:-build/gifhorn/final/gifhorn.v}
take "${MBIST_GATE_PARTITION_NETLIST:-build/gifhorn_partition/final/gifhorn_partition.v}"
take "$top_netlist"
netlists="$build/inputs/gifhorn_partition.v $build/inputs/$(basename "$top_netlist")"

# Cell models from the Liberty, with zero delay, and our own model of the clock gate cell
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$cell_liberty" ] || fail "missing $cell_liberty"
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "cell models not written, see $build/cells.log"

# Memories from the kit's functional models
sources=${MBIST_GATE_SOURCES:+$MBIST_GATE_SOURCES/}
[ -s "${sources}design.json" ] || fail "missing ${sources}design.json"
macros=$(python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' \
  "${sources}design.json")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  [ -s "$sram/$macro.v" ] || fail "missing $sram/$macro.v"
  models="$models $sram/$macro.v"
done

bench="${sources}rtl/gifhorn_pkg.sv ${sources}tb/gifhorn_tap_driver.sv ${sources}tb/gifhorn_tb.sv ${sources}tb/gifhorn_internal_checks.sv"

# The clean test, then one stuck bit in a ring of partition 1, a bank of
# partition 0 and the report queue's upper macro. The bench checks the status
# and the reports after the hand-back, and we check the idle test's length.
# Every run is at 150 MHz (6.667 ns), the grade whose timing is closed, and
# the clean test also at 126.75 MHz. With zero delay the period only moves clk
# against TCK, so the TAP handshake lands on other clk edges at each grade.
# The fault runs check the same status bits at either grade, so they run once.
idle_bist_cycles=5160
status=0
for run in clean clean_126.75mhz ring bank queue; do
  plusargs=(+test=mbist +period_ns=6.667)
  case $run in
    clean) ;;
    clean_126.75mhz) plusargs=(+test=mbist +period_ns=7.889) ;;
    *) plusargs+=("+fault=$run" ${MBIST_GATE_PLUSARGS:-}) ;;
  esac
  log=$build/$run.log
  run_start=$(date +%s)
  run_status=0
  timeout 1800 tools/simulate.sh --top gifhorn_tb --seed 1 --no-timing --define FUNCTIONAL \
    "$build/cells.v" tests/scan/clock_gate_cell.v $models $netlists $bench "${plusargs[@]}" > "$log" 2>&1 || run_status=$?
  seconds=$(( $(date +%s) - run_start ))

  echo "mbist gate: $run run, ${plusargs[*]}"
  grep -e '^fault: ' -e '^case ' -e '^BIST' -e '^ERROR' -e '^  missing' -e '^BENCH' "$log" | sed 's/^/  /' || true
  closed=$(sed -n 's/^idle BIST: input closed for \([0-9]*\) cycles.*/\1/p' "$log")
  echo "  idle BIST held s_axis_tready low for ${closed:-an unmeasured number of} cycles, $idle_bist_cycles in the specification"
  if [ "$run_status" -ne 0 ] || [ "$(grep -v '^ *$' "$log" | tail -n 1)" != "BENCH PASS" ] \
     || grep -q -e '^BENCH FAIL' -e '^ERROR' "$log" || [ "$closed" != "$idle_bist_cycles" ]; then
    echo "  $run: FAIL (status $run_status after $seconds s, see $log)"
    status=1
  else
    echo "  $run: PASS in $seconds s"
  fi
done

echo "mbist gate: zero-delay cell and macro models from an unknown start; no SDF was annotated, so no delay was simulated"
echo "mbist gate: not simulated: the other bench runs, random start states, scan, and the macros' own BIST pins, which are tied off"
seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ]; then
  echo "mbist gate: FAIL after $seconds s"
  exit 1
fi
echo "mbist gate: PASS in $seconds s"
