#!/bin/bash
# Port-level cases of the BIST command, the BIST status after rst_n and the SF disable, at both grades' periods.
# Usage: tests/port_cases/run.sh BUILD_FOLDER [--rtl-commit COMMIT] [--netlists TOP_DEF PARTITION_DEF] [--mutants]
set -euo pipefail

usage="usage: tests/port_cases/run.sh BUILD_FOLDER [--rtl-commit COMMIT] [--netlists TOP_DEF PARTITION_DEF] [--mutants]"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/port_cases
build=$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)
shift

commit=""
top_def=""
partition_def=""
mutants=no
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-commit) commit=${2:?$usage}; shift 2 ;;
    --netlists) top_def=$(realpath "${2:?$usage}"); partition_def=$(realpath "${3:?$usage}"); shift 3 ;;
    --mutants) mutants=yes; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
if [ -n "$top_def" ] && { [ -n "$commit" ] || [ "$mutants" = yes ]; }; then
  echo "port cases: --netlists takes neither --rtl-commit nor --mutants"
  exit 2
fi
cd "$root"

fail() {
  echo "port cases: $*"
  echo "port cases: FAIL"
  exit 1
}

start_seconds=$SECONDS
partition=gifhorn_partition
cases=(bist_command status_reset stale_window stale_window_early stale_window_readout stale_window_other_sf
  stale_window_channels stale_window_same_cycle_every_sf)
stale_cases=(stale_window stale_window_early stale_window_readout stale_window_other_sf stale_window_same_cycle
  stale_window_channels stale_window_same_cycle_every_sf)

# The same-cycle sweep reads the tracker's own signals, so it runs on the RTL alone.
# The channel sweep probes the sequencers on the RTL only, to see where its writes land.
defines=(--define FUNCTIONAL)
if [ -z "$top_def" ]; then
  cases+=(stale_window_same_cycle)
  defines+=(--define PORT_CASES_PROBE)
fi

# Both grades' periods, as the design descriptions give them
periods=()
for design in designs/gifhorn_150mhz.json design.json; do
  [ -s "$design" ] || fail "missing $design"
  periods+=("$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")")
done
[ "${periods[0]}" != "${periods[1]}" ] || fail "both design descriptions give clk period ${periods[0]} ns"

# Memories from the kit's functional models
json_macros() {
  python3 -c 'import json, sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' "$1"
}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(json_macros design.json); do
  models="$models $sram/$macro.v"
done

# RTL as a design description lists it, from the work tree or from a commit
rtl_files() {
  local source=$1 file files=""
  for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json"); do
    [ -s "$source/$file" ] || { echo "missing $file in $source" >&2; return 1; }
    files="$files $source/$file"
  done
  echo "$files"
}

rm -rf "$build/source" "$build/inputs" "$build/netlists" "$build/runs" "$build/mutants"
mkdir -p "$build/source" "$build/runs"
if [ -n "$top_def" ]; then
  label="final netlists"
  mkdir -p "$build/inputs" "$build/netlists"

  # Inputs are copied first, so that a layout run that rewrites them cannot mix two runs
  partition_views=$(dirname "$partition_def")
  for input in "$top_def" "$partition_def" "$partition_views/$partition.lef" "$partition_views/${partition}_typical.lib"; do
    [ -s "$input" ] || fail "missing $input"
    cp "$input" "$build/inputs/"
  done
  [ "$(basename "$top_def")" = gifhorn.def ] || fail "the top's DEF must be gifhorn.def, not $(basename "$top_def")"
  [ "$(basename "$partition_def")" = $partition.def ] || fail "the partition's DEF must be $partition.def"

  write_netlist() {
    local design=$1 macros=$2 block_views=$3
    SCAN_DEF=$build/inputs/$design.def SCAN_NETLIST=$build/netlists/$design.v SCAN_MACROS="$macros" \
      SCAN_BLOCK_VIEWS="$block_views" timeout 600 openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl \
      > "$build/netlists/$design.log" 2>&1 || { tail -5 "$build/netlists/$design.log"; fail "no netlist written from $design.def"; }
    [ -s "$build/netlists/$design.v" ] || fail "empty netlist of $design"
  }
  write_netlist $partition "$(json_macros designs/$partition.json)" ""
  write_netlist gifhorn "$(json_macros design.json)" "$build/inputs/$partition.lef $build/inputs/${partition}_typical.lib"
  design_files="$build/netlists/$partition.v $build/netlists/gifhorn.v"
elif [ -n "$commit" ]; then
  label="RTL of $commit"
  git -C "$root" archive "$commit" rtl design.json | tar -x -C "$build/source" || fail "no RTL at commit $commit"
  design_files=$(rtl_files "$build/source") || fail "the RTL of $commit is incomplete"
else
  label="RTL"
  cp -r rtl design.json "$build/source/"
  design_files=$(rtl_files "$build/source") || fail "the RTL is incomplete"
fi

# The kit's cell models, for the clock gate cell of the RTL and for every cell of a netlist
models="$models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# One case at one period. The bench names the case and period when it starts
# and gives one verdict line; a run without both is broken, and fails too.
run_case() {
  local name=$1 period=$2 folder=$3 files=$4 log status=0 began=$SECONDS seconds verdict
  log=$folder/${name}_$period.log
  # shellcheck disable=SC2086
  timeout 900 tools/simulate.sh --top port_cases_tb --seed 1 --no-timing "${defines[@]}" \
    $models $files "$here/port_cases_tb.sv" "+case=$name" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - began))
  verdict=$(grep -E "^CASE $name (PASS|FAIL)" "$log" || true)
  if ! grep -qx "case $name, clk period $period ns" "$log"; then
    echo "BROKEN, the bench did not start (status $status, $seconds s, see $log)"
  elif [ "$status" -eq 0 ] && [ "$verdict" = "CASE $name PASS" ]; then
    echo "PASS in $seconds s"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL, no verdict within the time limit ($seconds s, see $log)"
  elif [ -z "$verdict" ]; then
    echo "FAIL, no verdict (status $status, $seconds s, see $log)"
  else
    echo "FAIL (status $status, $seconds s, see $log)"
  fi
}

status=0
echo "port cases: $label"
for period in "${periods[@]}"; do
  for name in "${cases[@]}"; do
    result=$(run_case "$name" "$period" "$build/runs" "$design_files")
    echo "port cases: $name at $period ns: $result"
    if [[ $result != PASS* ]]; then
      grep -v -e '^ *$' "$build/runs/${name}_$period.log" | grep -v -e '^report at cycle' | tail -8 | sed 's/^/  /'
      status=1
    fi
  done
done

# Mutants of the SF disable's logic, each on a copy of the RTL, against the SF
# disable cases at the 150 MHz grade's period. A mutant that breaks the bench fails the run.
if [ "$mutants" = yes ]; then
  shopt -s nullglob
  patches=("$here"/mutants/*.patch)
  shopt -u nullglob
  [ ${#patches[@]} -gt 0 ] || fail "no mutants in $here/mutants"
  caught=0
  for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    folder=$build/mutants/$name
    mkdir -p "$folder"
    cp -r "$build/source/rtl" "$build/source/design.json" "$folder/"
    if ! patch -p1 --batch --forward --fuzz=0 -d "$folder" -i "$patch" > "$folder/patch.log" 2>&1; then
      echo "port cases: mutant $name does not apply, see $folder/patch.log"
      status=1
      continue
    fi
    if diff -rq "$build/source/rtl" "$folder/rtl" > /dev/null; then
      echo "port cases: mutant $name changes nothing in the RTL"
      status=1
      continue
    fi
    files=$(rtl_files "$folder") || { echo "port cases: mutant $name leaves the RTL incomplete"; status=1; continue; }
    result=survived
    for case_name in "${stale_cases[@]}"; do
      verdict=$(run_case "$case_name" "${periods[0]}" "$folder" "$files")
      case $verdict in
        PASS*) ;;
        BROKEN*) result="broken in $case_name: $verdict"; break ;;
        *) result="caught by $case_name (${verdict%% (*})"; break ;;
      esac
    done
    echo "port cases: mutant $name: $result"
    case $result in
      caught*) caught=$((caught + 1)) ;;
      *) status=1 ;;
    esac
  done
  echo "port cases: $caught of ${#patches[@]} mutants caught"
fi

echo "port cases: $label, $((SECONDS - start_seconds)) s"
if [ "$status" -ne 0 ]; then
  echo "port cases: FAIL"
  exit 1
fi
echo "port cases: PASS"
