#!/bin/bash
# Runs every CI step, each with its own log, independent steps side by side, and prints one line a step and a closing count.
# A failing step whose key stands in signoff/pending is shown as open; any other failure fails the run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
label=ci
logs=build/ci
source tests/steps.sh

# Cores. The layout stages keep PLACE_CPUS (0-3) at four threads, because their
# results depend on the thread count, and side work stays off those cores. A
# sign-off run at -j 4 gets four cores and the own simulations get two. The
# antenna deck, the longest step, kept one core busy at four threads, so it
# runs on one thread with a core of its own.
layout_cores=0-3
top_cores=4-7
partition_cores=8-11
side_cores=12-13
antenna_cores=14

# Sources: bench, mutants and coverage of one level through sign-off
sources() {
  local level=$1
  step bench_$level make check-$level
  step mutants_$level make mutants-$level
  step coverage_$level make coverage-$level
}

# Reference model, documents and own simulations on the RTL
own_checks() {
  step model python3 model/test_model.py
  step cases_regenerate bash -c 'rm -rf build/ci/cases && python3 tests/cases/generate.py --output build/ci/cases && diff -r -q -x __pycache__ -x generate.py build/ci/cases tests/cases'
  step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst; do /usr/bin/python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'
  step lanes1 tests/lanes1/run.sh build/ci/lanes1
  step reset_x tests/reset_x/run.sh build/ci/reset_x
  step virus_activity tests/virus/run.sh build/ci/virus
}

# Short checks of the routed levels
short_checks() {
  step supply_taps python3 tests/supply_taps.py signoff/gifhorn.common.toml build/gifhorn/power/supply_taps.toml
  step supply_landings python3 tests/supply_taps.py signoff/gifhorn_partition.common.toml \
    build/gifhorn_partition/final/supply_landings.toml
  step spare_inventory make spare-inventory
  step early_partition make early-partition
  step early_top make early-top
  step scan_partition env SCAN_STAGE=final tests/scan/run.sh gifhorn_partition build/ci/scan_partition
  step scan_top env SCAN_STAGE=final tests/scan/run.sh gifhorn build/ci/scan_top
  step mbist_gate tests/mbist_gate/run.sh build/ci/mbist_gate
}

# Synthesis and both layouts in one make, then every check that reads them
layout_and_checks() {
  step synthesis make synth || blocked="synthesis failed"
  local layout_targets
  layout_targets=$(make -s print-CI_LAYOUT_TARGETS)
  [ -n "$layout_targets" ] || blocked=${blocked:-"CI_LAYOUT_TARGETS names no target"}
  step layout make $layout_targets || blocked=${blocked:-"the layout failed"}

  # The steps below start make side by side, so none of them may find a layout target to remake
  if [ -z "$blocked" ] && ! make -q $layout_targets; then
    blocked="the layout targets are not up to date after the layout step"
  fi

  lane $antenna_cores step antenna_top env ANTENNA_THREADS=1 \
    tests/antenna/run.sh build/gifhorn/final/gifhorn.gds gifhorn build/ci/antenna_top
  local antenna=$!
  lane $side_cores short_checks
  local short=$!

  # Placed check, flat timing runs and outline: two sessions of two threads at a time
  step flow_checks make -j 2 $(make -s print-CI_FLOW_TARGETS)
  step flat_timing python3 flow/flat_summary.py --check build/gifhorn/flat/figures.txt
  step routed_partition make routed-partition
  step routed_top make routed-top
  step equivalence make equiv EQUIV_STAGE=$(make -s print-CI_EQUIV_STAGE)
  step views make views views-check VIEWS_CPUS=$layout_cores

  # Release 2.1: the miss flag ECO on the routed partition through detailed
  # routing, the sign-off's equivalence and frozen checks on it, and the
  # project's own proof of it with its failing case
  step eco_route make eco-partition eco-synth PLACE_CPUS=$layout_cores
  step eco_equiv signoff run signoff/gifhorn_partition_miss_flag.toml --only equiv,frozen -j 4 \
    --out build/signoff/gifhorn_partition_miss_flag.ci
  step eco_equiv_own make eco-equiv eco-equiv-fault EQUIV_CPUS=$layout_cores

  finish $antenna antenna
  finish $short short_checks
}

lane $layout_cores layout_and_checks
layout=$!
lane $top_cores sources top
top=$!
lane $partition_cores sources partition
partition=$!
lane $side_cores own_checks
own=$!

finish $layout layout
finish $top sources_top
finish $partition sources_partition
finish $own own_checks

count_steps
