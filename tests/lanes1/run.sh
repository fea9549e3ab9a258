#!/bin/bash
# LANES = 1 simulation of the top's bench, run lanes1
# Usage: tests/lanes1/run.sh BUILD_FOLDER [PERIOD_NS]
set -euo pipefail

usage="usage: tests/lanes1/run.sh BUILD_FOLDER [PERIOD_NS]"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)
cd "$root"

# Period: the argument, else LANES1_PERIOD_NS, else the first clock of design.json
period_ns=${2:-${LANES1_PERIOD_NS:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}}
if ! [[ $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "lanes1: '$period_ns' is not a clock period in ns"
  exit 1
fi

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

verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= -DGIFHORN_LANES=1 --x-initial unique --x-assign unique \
  --prefix Vbench --top-module gifhorn_tb -o bench --Mdir "$build/obj" \
  $rtl $models tb/gifhorn_tap_driver.sv tb/gifhorn_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; echo "lanes1: the bench does not build"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j "${LANES1_JOBS:-3}" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "lanes1: the bench does not compile"; exit 1; }

status=0
"$build/obj/bench" +verilator+seed+1 +test=lanes1 +period_ns="$period_ns" +cases="$root/tests/cases" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"

# The bench keeps its own 7.889 ns where it finds no period plusarg, so we
# check the period that it reports
period_ps=$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' "$period_ns")
if ! grep -q "clk period $period_ps ps, LANES 1\$" "$build/run.log"; then
  echo "lanes1: the bench did not report a $period_ps ps clock at LANES = 1"
  echo "lanes1: FAIL"
  exit 1
fi

# the verdict is the last line before the simulator's own report
verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^$' "$build/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' "$build/run.log"; then
  echo "lanes1: FAIL at $period_ns ns"
  exit 1
fi
echo "lanes1: PASS at $period_ns ns"
