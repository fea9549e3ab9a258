#!/bin/bash
# Activity of every memory, lane and clock gate in the virus's power window, with and without the exercise bit.
# Usage: tests/virus/run.sh BUILD_FOLDER
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?usage: tests/virus/run.sh BUILD_FOLDER}" && cd "$1" && pwd)
cd "$root"

# RTL as design.json lists it, with the kit's models for its SRAMs and the clock gate cell
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  case $macro in
    RM_IHPSG13_*) models="$models $sram/$macro.v" ;;
  esac
done
models="$models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# bench with the probes bound in
mkdir -p "$build/obj"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --prefix Vbench --top-module gifhorn_tb -o bench --Mdir "$build/obj" \
  $rtl $models tests/virus/virus_probes.sv tb/gifhorn_tap_driver.sv tb/gifhorn_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; echo "virus activity: the bench does not build"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "virus activity: the bench does not compile"; exit 1; }

# The comparison run takes the same case with CONTROL written as 0.
mkdir -p "$build/cases_without_bit/virus"
awk 'previous == "200002" && $0 == "200001" { $0 = "200000"; changed++ } { print; previous = $0 } END { exit changed != 1 }' \
  tests/cases/virus/stimulus.hex > "$build/cases_without_bit/virus/stimulus.hex" \
  || { echo "virus activity: no single CONTROL write of 1 found in the virus case"; exit 1; }
cp tests/cases/virus/expected.hex "$build/cases_without_bit/virus/"

# Both runs side by side, at 150 MHz only. That grade's virus power is the
# one that the IR limit holds at, and the activity counts cycles, which no
# period changes.
timeout 300 "$build/obj/bench" +verilator+seed+1 +test=virus +period_ns=6.667 > "$build/with_bit.log" 2>&1 &
with_pid=$!
timeout 300 "$build/obj/bench" +verilator+seed+1 +test=virus +period_ns=6.667 +cases="$build/cases_without_bit" \
  > "$build/without_bit.log" 2>&1 &
without_pid=$!
with_status=0
without_status=0
wait $with_pid || with_status=$?
wait $without_pid || without_status=$?
if [ "$with_status" -ne 0 ] || [ "$without_status" -ne 0 ]; then
  echo "virus activity: the simulation ended with status $with_status with the bit and $without_status without"
  echo "virus activity: FAIL"
  exit 1
fi

python3 tests/virus/activity.py "$build/with_bit.log" "$build/without_bit.log" | tee "$build/activity.txt"
exit "${PIPESTATUS[0]}"
