#!/bin/bash
# Own mutants of release 2.1's miss flag, each on a copy of the patched RTL, against the patched main bench.
# Usage: tests/eco_mutants/run.sh BUILD_FOLDER [MUTANT.patch...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:?usage: tests/eco_mutants/run.sh BUILD_FOLDER [MUTANT.patch...]}" && cd "$1" && pwd)
shift
mutants=()
for mutant in "$@"; do
  [ -s "$mutant" ] || { echo "eco mutants: no mutant at $mutant"; exit 1; }
  mutants+=("$(realpath "$mutant")")
done
cd "$root"
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=("$root"/eco/mutants/*.patch)
fi
[ -s "${mutants[0]}" ] || { echo "eco mutants: no mutants in eco/mutants"; exit 1; }
survivors_allowed=$(grep -v -e '^#' -e '^ *$' eco/mutants/no_output_change.txt)
jobs=${ECO_MUTANT_JOBS:-4}
start_seconds=$SECONDS

# patched copy, whose bench reads the copy's vectors
rm -rf "$build/src" "$build/mutants" "$build/clean"
python3 eco/apply.py --out "$build/src" > "$build/apply.log" 2>&1 \
  || { tail -5 "$build/apply.log"; echo "eco mutants: the patches do not apply"; exit 1; }

design=$build/design.json
field() {
  python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]: value = value[key]
print("\n".join(value) if isinstance(value, list) else value)' "$design" "$@"
}
rtl=$(field files | tr '\n' ' ')
bench=$(field bench files | tr '\n' ' ')
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(field macros); do
  case $macro in
    RM_IHPSG13_*) models="$models $sram/$macro.v" ;;
  esac
done
models="$models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# The runs that hold the release 2.1 cases go first, so that most mutants end early
runs=$(field bench plusargs | python3 -c '
import sys
first = ["+test=preamble_all", "+test=contexts", "+test=toggles", "+test=mbist", "+test=backpressure"]
runs = sys.stdin.read().split("\n")
print("\n".join([run for run in first if run in runs] + [run for run in runs if run and run not in first]))')
[ "$(wc -l <<< "$runs")" -ge 12 ] || { echo "eco mutants: the design lists fewer than 12 bench runs"; exit 1; }
export root build rtl bench models runs

# The bench as sign-off builds it, with the RTL of one folder and the probe bound into the tracker
build_bench() {
  local rtl_folder=$1 objects=$2 files
  files=${rtl//$build\/src\/rtl\//$rtl_folder\/}
  mkdir -p "$objects"
  # shellcheck disable=SC2086
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --prefix Vbench --top-module gifhorn_tb -o bench --Mdir "$objects" \
    $files $models $bench "$root/tests/eco_mutants/tracker_probe.sv" > "$objects/verilate.log" 2>&1 \
    && make -s -C "$objects" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$objects/compile.log" 2>&1
}

# Verdict of one run: pass, fail, hang, or broken when the bench gave none
bench_run() {
  local objects=$1 plusargs=$2 log=$3 status=0
  # shellcheck disable=SC2086
  timeout 300 "$objects/bench" +verilator+seed+1 $plusargs +period_ns=7.889 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo hang
  elif grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
    echo fail
  elif [ "$status" -eq 0 ] && [ "$(grep -v -e '^- ' -e '^eco probe ' -e '^ *$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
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
  cp -r "$build/src/rtl" "$folder/rtl"
  if ! patch -p1 --batch --forward --fuzz=0 -d "$folder" -i "$mutant" > "$folder/patch.log" 2>&1; then
    echo "does not apply, see $folder/patch.log" > "$folder/result"
    return
  fi
  if diff -rq "$build/src/rtl" "$folder/rtl" > /dev/null; then
    echo "changes nothing in the RTL" > "$folder/result"
    return
  fi
  if ! build_bench "$folder/rtl" "$folder/obj"; then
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

status=0

# the unmutated copy passes every run, and reaches the same-cycle clear
echo "eco mutants: unmutated copy"
build_bench "$build/src/rtl" "$build/clean/obj" || { echo "eco mutants: the unmutated bench does not build, see $build/clean/obj"; exit 1; }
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
held_clears=$(grep -h '^eco probe ' "$probe_log" | sed -E 's/.* ([0-9]+) window ends of a held run.*/\1/' | awk '{sum += $1} END {print sum + 0}')
bridged=$(cat "$build"/clean/run_*.log | grep -h '^eco probe ' | sed -E 's/.*: ([0-9]+) windows bridged.*/\1/' | awk '{sum += $1} END {print sum + 0}')
echo "  $bridged windows bridged in all runs, $held_clears window ends of a held run in the cycle of their SF's clear (toggles run)"
if [ "$bridged" -eq 0 ] || [ "$held_clears" -eq 0 ]; then
  echo "  the runs do not reach the miss flag's cases"
  status=1
fi

# the mutants, several at a time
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
        echo "  listed as changing no output, but caught"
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

echo "eco mutants: $caught caught, $survived survived of ${#mutants[@]}, $((SECONDS - start_seconds)) s"
if [ "$status" -ne 0 ]; then
  echo "eco mutants: FAIL"
  exit 1
fi
echo "eco mutants: PASS"
