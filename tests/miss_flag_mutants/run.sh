#!/bin/bash
# Own mutants of the tracker's miss flag, each on a copy of rtl/, against the main bench
# Usage: tests/miss_flag_mutants/run.sh BUILD_FOLDER [MUTANT.patch...]
set -euo pipefail

usage="usage: tests/miss_flag_mutants/run.sh BUILD_FOLDER [MUTANT.patch...]"
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/miss_flag_mutants
build=$(mkdir -p "${1:?$usage}" && cd "$1" && pwd)
shift

# Mutants: those given, else every patch in this folder
mutants=()
for mutant in "$@"; do
  [ -s "$mutant" ] || { echo "miss flag mutants: no mutant at $mutant"; exit 1; }
  mutants+=("$(realpath "$mutant")")
done
whole_set=no
if [ ${#mutants[@]} -eq 0 ]; then
  whole_set=yes
  shopt -s nullglob
  mutants=("$here"/*.patch)
  shopt -u nullglob
fi
[ ${#mutants[@]} -gt 0 ] || { echo "miss flag mutants: no mutants in $here"; exit 1; }
survivors_allowed=$(grep -v -e '^#' -e '^ *$' "$here/no_output_change.txt")
jobs=${MISS_FLAG_MUTANT_JOBS:-3}
start_seconds=$SECONDS
cd "$root"

# A listed survivor with no patch left means the list is stale
if [ "$whole_set" = yes ]; then
  for name in $survivors_allowed; do
    if [ ! -s "$here/$name.patch" ]; then
      echo "miss flag mutants: no_output_change.txt lists $name, which has no patch"
      echo "miss flag mutants: FAIL"
      exit 1
    fi
  done
fi

# The 150 MHz grade's top, whose first clock sets the bench period
design=${MISS_FLAG_DESIGN:-designs/gifhorn_150mhz.json}
[ -s "$design" ] || { echo "miss flag mutants: no design description at $design"; exit 1; }
field() {
  python3 -c 'import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$design" "$@"
}
period_ns=$(field clocks 0 period_ns)
rtl=$(field files)
bench=$(field bench files)
macros=$(field macros)
for file in $rtl; do
  case $file in
    rtl/*) [ -s "$file" ] || { echo "miss flag mutants: $design names $file, which is missing"; exit 1; } ;;
    *) echo "miss flag mutants: $design names $file outside rtl/"; exit 1 ;;
  esac
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
  case $macro in
    RM_IHPSG13_*) models="$models $sram/$macro.v" ;;
  esac
done
models="$models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# The runs that hold the miss flag's cases go first, so that most mutants end early
runs=$(field bench plusargs | python3 -c '
import sys
first = ["+test=preamble_all", "+test=contexts", "+test=toggles", "+test=mbist", "+test=backpressure"]
runs = sys.stdin.read().split("\n")
print("\n".join([run for run in first if run in runs] + [run for run in runs if run and run not in first]))')
[ "$(wc -l <<< "$runs")" -ge 12 ] || { echo "miss flag mutants: $design lists fewer than 12 bench runs"; exit 1; }
export root here build rtl bench models runs period_ns

# The bench as sign-off builds it, on the RTL of one copy, with the probe bound into the tracker
build_bench() {
  local copy=$1 objects=$2 files=""
  for file in $rtl; do
    files="$files $copy/$file"
  done
  mkdir -p "$objects"
  # shellcheck disable=SC2086
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --prefix Vbench --top-module gifhorn_tb -o bench --Mdir "$objects" \
    $files $models $bench "$here/tracker_probe.sv" > "$objects/verilate.log" 2>&1 \
    && make -s -C "$objects" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$objects/compile.log" 2>&1
}

# Verdict of one run: pass, fail, hang, or broken when the bench gave none
bench_run() {
  local objects=$1 plusargs=$2 log=$3 status=0
  # shellcheck disable=SC2086
  timeout 300 "$objects/bench" +verilator+seed+1 $plusargs +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo hang
  elif grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
    echo fail
  elif [ "$status" -eq 0 ] && [ "$(grep -v -e '^- ' -e '^miss flag probe ' -e '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo pass
  else
    echo broken
  fi
}

# One mutant: copy, patch, build, then the runs in order until one fails
mutant_job() {
  local mutant=$1 name folder result=survived index=0 verdict
  name=$(basename "$mutant" .patch)
  folder=$build/mutants/$name
  mkdir -p "$folder"
  cp -r "$build/clean/rtl" "$folder/rtl"
  if ! patch -p1 --batch --forward --fuzz=0 -d "$folder" -i "$mutant" > "$folder/patch.log" 2>&1; then
    echo "does not apply, see $folder/patch.log" > "$folder/result"
    return
  fi
  if diff -rq "$build/clean/rtl" "$folder/rtl" > /dev/null; then
    echo "changes nothing in the RTL" > "$folder/result"
    return
  fi
  if ! build_bench "$folder" "$folder/obj"; then
    echo "does not build, see $folder/obj" > "$folder/result"
    return
  fi
  while read -r plusargs; do
    index=$((index + 1))
    verdict=$(bench_run "$folder/obj" "$plusargs" "$folder/run_$index.log")
    case $verdict in
      fail|hang) result="caught by $plusargs ($verdict)"; break ;;
      broken) result="caught by $plusargs (broken run, see $folder/run_$index.log)"; break ;;
    esac
  done <<< "$runs"
  echo "$result" > "$folder/result"
}
export -f build_bench bench_run mutant_job

# Unmutated copy: every run passes and reaches the bridge and the same-cycle clear
status=0
rm -rf "$build/clean" "$build/mutants"
mkdir -p "$build/clean"
cp -r rtl "$build/clean/rtl"
echo "miss flag mutants: unmutated copy of rtl/ at $period_ns ns ($design)"
build_bench "$build/clean" "$build/clean/obj" || { echo "miss flag mutants: the unmutated bench does not build, see $build/clean/obj"; exit 1; }
grep -n . <<< "$runs" | xargs -P "$jobs" -I {} bash -c '
  line="{}"; index=${line%%:*}; plusargs=${line#*:}
  echo "$plusargs: $(bench_run "$build/clean/obj" "$plusargs" "$build/clean/run_$index.log")" > "$build/clean/verdict_$index"'
index=0
while read -r plusargs; do
  index=$((index + 1))
  verdict=$(cat "$build/clean/verdict_$index")
  echo "  $verdict"
  if [ "$verdict" != "$plusargs: pass" ]; then
    echo "  see $build/clean/run_$index.log"
    status=1
  fi
done <<< "$runs"
probe_log=$build/clean/run_$(grep -n -x -- '+test=toggles' <<< "$runs" | cut -d: -f1).log
held_clears=$(grep -h '^miss flag probe ' "$probe_log" | sed -E 's/.* ([0-9]+) window ends of a held run.*/\1/' | awk '{sum += $1} END {print sum + 0}')
bridged=$(cat "$build"/clean/run_*.log | grep -h '^miss flag probe ' | sed -E 's/.*: ([0-9]+) windows bridged.*/\1/' | awk '{sum += $1} END {print sum + 0}')
echo "  $bridged windows bridged in all runs, $held_clears window ends of a held run in the cycle of their SF's clear (toggles run)"
if [ "$bridged" -eq 0 ] || [ "$held_clears" -eq 0 ]; then
  echo "  the runs do not reach the miss flag's cases"
  status=1
fi

# Mutants, several at a time
printf '%s\n' "${mutants[@]}" | xargs -P "$jobs" -I {} bash -c 'mutant_job "{}"'
caught=0
survived=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  result=$(cat "$build/mutants/$name/result" 2>/dev/null || echo "gave no result")
  allowed=no
  if grep -qx -- "$name" <<< "$survivors_allowed"; then
    allowed=yes
  fi
  case $result in
    caught*)
      caught=$((caught + 1))
      echo "mutant $name: $result"
      if [ "$allowed" = yes ]; then
        echo "  listed as changing no output, but caught: the list is stale"
        status=1
      fi ;;
    survived)
      survived=$((survived + 1))
      if [ "$allowed" = yes ]; then
        echo "mutant $name: survived, listed as changing no output"
      else
        echo "mutant $name: SURVIVED every run"
        status=1
      fi ;;
    *)
      echo "mutant $name: $result"
      status=1 ;;
  esac
done

echo "miss flag mutants: $caught caught, $survived survived of ${#mutants[@]}, $((SECONDS - start_seconds)) s"
if [ "$status" -ne 0 ]; then
  echo "miss flag mutants: FAIL"
  exit 1
fi
echo "miss flag mutants: PASS"
