#!/bin/bash
# Status report delay of the top's bench (run mbist), on the released RTL or,
# with --delayed, on a copy whose merger sees each status request a cycle late.
# Usage: tests/status_delay/run.sh BUILD_FOLDER [--delayed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?usage: tests/status_delay/run.sh BUILD_FOLDER [--delayed]}" && cd "$1" && pwd)
delayed=${2:-}
cd "$root"

# RTL as design.json lists it, copied so that the delayed case never touches rtl/
rm -rf "$build/rtl" && mkdir -p "$build/rtl"
rtl=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  cp "$file" "$build/rtl/"
  rtl="$rtl $build/rtl/$(basename "$file")"
done
if [ "$delayed" = "--delayed" ]; then
  python3 - "$build/rtl/gifhorn.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
port = "    .status_request (status_request),\n    .unserved_count"
register = """  logic status_request_late_q;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      status_request_late_q <= 1'b0;
    else
      status_request_late_q <= status_request;

  // reports
  gifhorn_report_merger u_report_merger ("""
if text.count(port) != 1 or text.count("  // reports\n  gifhorn_report_merger u_report_merger (") != 1:
    sys.exit("status_delay: the merger's status request port is not where expected")
text = text.replace("  // reports\n  gifhorn_report_merger u_report_merger (", register)
text = text.replace(port, "    .status_request (status_request_late_q),\n    .unserved_count")
open(path, "w").write(text)
PY
elif [ -n "$delayed" ]; then
  echo "status_delay: unknown option $delayed"
  exit 2
fi

# Kit models for the SRAMs and the clock gate cell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  case $macro in
    RM_IHPSG13_*) models="$models $sram/$macro.v" ;;
  esac
done
models="$models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --prefix Vbench --top-module gifhorn_tb -o bench --Mdir "$build/obj" \
  $rtl $models tb/gifhorn_tap_driver.sv tb/gifhorn_tb.sv > "$build/verilate.log" 2>&1 \
  || { tail -20 "$build/verilate.log"; echo "status_delay: the bench does not build"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; echo "status_delay: the bench does not compile"; exit 1; }

# Both grades, since the request crosses from TCK at 20 MHz and so arrives
# at another clk edge at each period. Each run takes a few seconds.
status=0
for period in 6.667 7.889; do
  log=$build/run_$period.log
  run_status=0
  "$build/obj/bench" +verilator+seed+1 +test=mbist +period_ns=$period +cases="$root/tests/cases" > "$log" 2>&1 \
    || run_status=$?
  echo "status_delay: clk period $period ns"
  grep -e 'status report' -e 'BENCH' "$log" | head -20

  # The delay line must be there, and the verdict is the last line before the simulator's own report
  if ! grep -q 'status report on m_axis [0-9]* cycles after its request' "$log"; then
    echo "status_delay: the bench printed no status report delay at $period ns"
    status=1
    continue
  fi
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^$' "$log" | tail -1)
  if [ "$run_status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "status_delay: FAIL at $period ns"
    status=1
  fi
done
if [ "$status" -ne 0 ]; then
  echo "status_delay: FAIL"
  exit 1
fi
echo "status_delay: PASS"
