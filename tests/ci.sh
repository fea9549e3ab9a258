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

# Speed grades: a step without a grade in its name runs at 126.75 MHz, as
# the sign-off configurations are named, and one with _150mhz at 150 MHz.
# Mutants and coverage run once a level, at 150 MHz, since the bench runs
# without delays.

# Sources: the bench at both grades, mutants and coverage of one level through sign-off
sources() {
  local level=$1
  step bench_$level make check-$level
  step bench_${level}_150mhz make check-$level-150mhz
  step mutants_${level}_150mhz make mutants-$level-150mhz
  step coverage_${level}_150mhz make coverage-$level-150mhz
}

# The layout lane writes whether the layout is there to read; a lane that
# waits for it takes the reason when it is not
layout_state=$logs/layout.state
rm -f "$layout_state"
await_layout() {
  local waited=0
  while [ ! -s "$layout_state" ] && [ $waited -lt 3600 ]; do
    sleep 10
    waited=$((waited + 10))
  done
  if [ ! -s "$layout_state" ]; then
    blocked="the layout lane gave no verdict within an hour"
  elif [ "$(cat "$layout_state")" != done ]; then
    blocked=$(cat "$layout_state")
  fi
}

# Sign-off's layout and timing groups on one routed level at both grades
routed() {
  local level=$1
  await_layout
  step routed_${level}_150mhz make routed-$level-150mhz
  step routed_$level make routed-$level
}

# A level's own lane: its sources, the top's own mutants of the miss flag, then
# the routed checks once the layout is there
level_checks() {
  local level=$1
  sources $level
  if [ $level = top ]; then
    step miss_flag_mutants make miss-flag-mutants
  fi
  routed $level
}

# Reference model, documents and own simulations on the RTL
own_checks() {
  step model python3 model/test_model.py
  step cases_regenerate bash -c 'rm -rf build/ci/cases && python3 tests/cases/generate.py --output build/ci/cases && diff -r -q -x __pycache__ -x generate.py build/ci/cases tests/cases'
  step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst; do /usr/bin/python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'
  step lanes1 make lanes1
  step reset_x tests/reset_x/run.sh build/ci/reset_x
  step port_cases make port-cases
  step port_cases_mutants make port-cases-mutants
  step virus_activity tests/virus/run.sh build/ci/virus
}

# Short checks of the routed levels
short_checks() {
  step supply_taps python3 tests/supply_taps.py signoff/gifhorn.common.toml build/gifhorn/power/supply_taps.toml
  step supply_landings python3 tests/supply_taps.py signoff/gifhorn_partition.common.toml \
    build/gifhorn_partition/final/supply_landings.toml
  step spare_inventory make spare-inventory
  step early_partition_150mhz make early-partition-150mhz
  step early_top_150mhz make early-top-150mhz
  step early_partition make early-partition
  step early_top make early-top
  step scan_partition env SCAN_STAGE=final tests/scan/run.sh gifhorn_partition build/ci/scan_partition
  step scan_top env SCAN_STAGE=final tests/scan/run.sh gifhorn build/ci/scan_top
  step mbist_gate tests/mbist_gate/run.sh build/ci/mbist_gate
  step port_cases_netlists make port-cases-netlists
  step recommended_rules env RECOMMENDED_THREADS=2 \
    tests/recommended_rules/run.sh build/gifhorn/final/gifhorn.gds gifhorn build/ci/recommended_rules
  step recommended_rules_fault tests/recommended_rules/fault.sh build/ci/recommended_rules_fault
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
  echo "${blocked:-done}" > "$layout_state"

  lane $antenna_cores step antenna_top env ANTENNA_THREADS=1 \
    tests/antenna/run.sh build/gifhorn/final/gifhorn.gds gifhorn build/ci/antenna_top
  local antenna=$!
  lane $side_cores short_checks
  local short=$!

  # Placed check, flat timing runs of both grades and outline: two sessions of two threads at a time
  step flow_checks make -j 2 $(make -s print-CI_FLOW_TARGETS)
  step flat_timing_150mhz make flat-timing-check-150mhz
  step flat_timing make flat-timing-check
  step equivalence make equiv EQUIV_STAGE=$(make -s print-CI_EQUIV_STAGE)

  # Views of both levels, then their read-back at each grade, the two levels side by side
  step views_150mhz make -j 2 views views-check-150mhz VIEWS_CPUS=$layout_cores
  step views make -j 2 views-check VIEWS_CPUS=$layout_cores

  finish $antenna antenna
  finish $short short_checks
}

lane $layout_cores layout_and_checks
layout=$!
lane $top_cores level_checks top
top=$!
lane $partition_cores level_checks partition
partition=$!
lane $side_cores own_checks
own=$!

finish $layout layout
finish $top top
finish $partition partition
finish $own own_checks

count_steps
