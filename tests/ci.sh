#!/bin/bash
# Runs every CI step, each with its own log, and prints one line a step and a closing count.
# A failing step whose key stands in signoff/pending is shown as open; any other failure fails the run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
open=0

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
  elif listed "$name"; then
    open=$((open + 1))
    printf 'OPEN  %-28s %5d s  (listed in signoff/pending)\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %5d s  see %s\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# reference model and documents
step model python3 model/test_model.py
step cases_regenerate bash -c 'rm -rf build/ci/cases && python3 tests/cases/generate.py --output build/ci/cases && diff -r -q -x __pycache__ -x generate.py build/ci/cases tests/cases'
step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst; do /usr/bin/python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'

# sources: lock, design rules and the testbench at both levels
step bench_partition make check-partition
step bench_top make check-top
step mutants_partition make mutants-partition
step mutants_top make mutants-top
step coverage_partition make coverage-partition
step coverage_top make coverage-top

# own simulations on the RTL
step lanes1 tests/lanes1/run.sh build/ci/lanes1
step reset_x tests/reset_x/run.sh build/ci/reset_x
step virus_activity tests/virus/run.sh build/ci/virus

# synthesis and layout at full size
step synthesis make synth
step layout make $(make -s print-CI_FLOW_TARGETS)
step routed_partition make routed-partition
step routed_top make routed-top
step flat_timing python3 flow/flat_summary.py --check build/gifhorn/flat/figures.txt
step antenna_top tests/antenna/run.sh build/gifhorn/final/gifhorn.gds gifhorn build/ci/antenna_top
step supply_taps python3 tests/supply_taps.py signoff/gifhorn.toml build/gifhorn/power/supply_taps.toml
step early_partition make early-partition
step early_top make early-top
step scan_partition env SCAN_STAGE=final tests/scan/run.sh gifhorn_partition build/ci/scan_partition
step scan_top env SCAN_STAGE=final tests/scan/run.sh gifhorn build/ci/scan_top
step equivalence make equiv EQUIV_STAGE=$(make -s print-CI_EQUIV_STAGE)

echo
echo "ci: $passed passed, $failed failed"
[ "$open" -eq 0 ] || echo "ci: $open open, listed in signoff/pending"
[ "$failed" -eq 0 ]
