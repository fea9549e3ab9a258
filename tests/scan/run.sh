#!/bin/bash
# Scan shift through every chain of a level's placed netlist.
# Usage: tests/scan/run.sh gifhorn_partition|gifhorn BUILD_FOLDER
# SCAN_STAGE names another layout stage than place. SCAN_NETLIST, and for the
# top SCAN_PARTITION_NETLIST, take a netlist in place of the one written from the DEF.
# SCAN_TOP_BUILD takes the top's DEF and chain order file from another build
# folder than build/gifhorn, with the partition's as built.
# SCAN_PARTITION_BUILD and SCAN_PARTITION_VIEWS take the partition's DEF and
# its abstract from another build, and SCAN_PARTITION_CHAINS
# the chain order file that build wrote, where it changed the chains.
# SCAN_BREAK=PORT:POSITION runs a copy of the level's own netlist in which that
# flop of the chain on scan_in[PORT] skips the flop before it; the run must fail.
set -euo pipefail

usage="usage: tests/scan/run.sh gifhorn_partition|gifhorn BUILD_FOLDER"
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?$usage}
build=$(mkdir -p "${2:?$usage}" && cd "$2" && pwd)
cd "$root"

partition=gifhorn_partition
stage=${SCAN_STAGE:-place}
top_build=${SCAN_TOP_BUILD:-build/gifhorn}
partition_build=${SCAN_PARTITION_BUILD:-build/gifhorn_partition}
partition_views=${SCAN_PARTITION_VIEWS:-build/gifhorn_partition/abstract}
partition_chains=${SCAN_PARTITION_CHAINS:-build/gifhorn_partition/place/scan_chains.tsv}
case $level in
  gifhorn_partition|gifhorn) ;;
  *) echo "$usage"; exit 2 ;;
esac

fail() {
  echo "scan shift $level: $*"
  echo "scan shift $level: FAIL"
  exit 1
}

start=$(date +%s)
rm -rf "$build/inputs" "$build/netlists"
mkdir -p "$build/inputs" "$build/netlists"

# Inputs are copied first, so that a layout run that rewrites them cannot mix two runs
take() {
  [ -s "$1" ] || fail "missing $1"
  cp "$1" "$build/inputs/"
}
take $partition_build/$stage/$partition.def
take $partition_chains
mv "$build/inputs/$(basename $partition_chains)" "$build/inputs/${partition}_chains.tsv"
if [ "$level" = gifhorn ]; then
  take $top_build/$stage/gifhorn.def
  take $top_build/place/scan_chains.tsv
  mv "$build/inputs/scan_chains.tsv" "$build/inputs/gifhorn_chains.tsv"
  take $partition_views/$partition.lef
  take $partition_views/${partition}_typical.lib
fi

# Chain lengths, in port order
if [ "$level" = gifhorn ]; then
  python3 tests/scan/chain_lengths.py gifhorn "$build/inputs/${partition}_chains.tsv" \
    "$build/inputs/gifhorn_chains.tsv" > "$build/lengths.hex" || fail "chain order files do not read"
else
  python3 tests/scan/chain_lengths.py $partition "$build/inputs/${partition}_chains.tsv" \
    > "$build/lengths.hex" || fail "chain order file does not read"
fi

# Netlists from the DEF
json_macros() {
  python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' "$1"
}
partition_macros=$(json_macros designs/$partition.json)
top_macros=$(json_macros design.json)

write_netlist() {
  local design=$1 macros=$2 block_views=$3 netlist=$4
  SCAN_DEF=$build/inputs/$design.def SCAN_NETLIST=$netlist SCAN_MACROS="$macros" SCAN_BLOCK_VIEWS="$block_views" \
    timeout 300 openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$build/netlists/$design.log" 2>&1 \
    || { tail -5 "$build/netlists/$design.log"; fail "no netlist written from $design.def"; }
  [ -s "$netlist" ] || fail "empty netlist of $design"
}

partition_netlist=${SCAN_PARTITION_NETLIST:-}
if [ "$level" = $partition ]; then
  partition_netlist=${SCAN_NETLIST:-}
fi
if [ -z "$partition_netlist" ]; then
  partition_netlist=$build/netlists/$partition.v
  write_netlist $partition "$partition_macros" "" "$partition_netlist"
fi
[ -s "$partition_netlist" ] || fail "missing $partition_netlist"
netlists=$partition_netlist
if [ "$level" = gifhorn ]; then
  top_netlist=${SCAN_NETLIST:-}
  if [ -z "$top_netlist" ]; then
    top_netlist=$build/netlists/gifhorn.v
    write_netlist gifhorn "$top_macros" \
      "$build/inputs/$partition.lef $build/inputs/${partition}_typical.lib" "$top_netlist"
  fi
  [ -s "$top_netlist" ] || fail "missing $top_netlist"
  netlists="$netlists $top_netlist"
fi

# Broken chain, in a copy of the level's own netlist
if [ -n "${SCAN_BREAK:-}" ]; then
  [[ $SCAN_BREAK =~ ^([0-9]+):([0-9]+)$ ]] || fail "SCAN_BREAK must be PORT:POSITION, not $SCAN_BREAK"
  own_netlist=$partition_netlist
  [ "$level" = gifhorn ] && own_netlist=$top_netlist
  broken=$build/netlists/broken_$level.v
  python3 tests/scan/break_chain.py "$own_netlist" "$build/inputs/${level}_chains.tsv" \
    "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "$broken" || fail "chain not broken"
  netlists=${netlists/"$own_netlist"/"$broken"}
fi

# Cell models from the Liberty. Their flops update on nonblocking assignments,
# so flops behind a clock gate or a clock tree sample before any Q has moved.
# The Liberty has no function for the clock gate, whose model is our own.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -s "$cell_liberty" ] || fail "missing $cell_liberty"
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "cell models not written, see $build/cells.log"

# Memories from the kit's functional models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $top_macros; do
  models="$models $sram/$macro.v"
done

defines=(--define FUNCTIONAL)
if [ "$level" = gifhorn ]; then
  defines+=(--define GIFHORN_TOP)
fi

status=0
timeout 600 tools/simulate.sh --top scan_shift_tb --seed 1 --no-timing "${defines[@]}" \
  "$build/cells.v" tests/scan/clock_gate_cell.v $models $netlists tests/scan/scan_shift_tb.sv \
  "+lengths=$build/lengths.hex" > "$build/simulation.log" 2>&1 || status=$?
grep -e '^chain ' -e '^SCAN ' "$build/simulation.log" || true

seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$build/simulation.log")" -ne 1 ]; then
  grep -v -e '^chain ' -e 'names an instance and a net' "$build/simulation.log" | tail -10
  fail "simulation ended with status $status after $seconds s, see $build/simulation.log"
fi
echo "scan shift $level: PASS in $seconds s"
