#!/bin/bash
# Sign-off of the layout at both speed grades, from synthesis to GDS, then the project's own checks on the same builds.
# A failing check that signoff/pending lists is shown as open. A level passes only on SIGNOFF PASS.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
label=signoff
logs=build/signoff_checks
never_open="signoff_partition_150mhz signoff_top_150mhz signoff_partition signoff_top"
source tests/steps.sh

# Cores. Each variable takes a taskset list, and a release run takes the whole
# machine. The layout stages keep their own thread count on PLACE_CPUS. The
# checks run beside the sign-off runs, on the same cores unless CHECK_CPUS
# names others.
all_cores=0-$(($(nproc --all) - 1))
place_cores=${PLACE_CPUS:-$all_cores}
signoff_cores=${SIGNOFF_CPUS:-$all_cores}
check_cores=${CHECK_CPUS:-$all_cores}
threads=${THREADS:-4}
flags=${SIGNOFF_FLAGS:-}

# Every check, in the order of the closing lines. A name without a grade is
# at 126.75 MHz, as the sign-off configurations are named, and a check that
# no period changes runs once.
checks="layout signoff_partition_150mhz signoff_top_150mhz signoff_partition signoff_top ir_block
  recommended_rules recommended_rules_fault
  supply_taps supply_landings spare_inventory scan_partition scan_top reset_x mbist_gate
  port_cases port_cases_mutants port_cases_netlists flat_timing_150mhz flat_timing outline check_placed equiv equiv_fault views_150mhz views routing_margin
  lanes1 miss_flag_mutants"

# Make on a lane's cores, with the tasksets inside the rules held to them too
make_on() {
  local cores=$1
  shift
  make PLACE_CPUS="$cores" EQUIV_CPUS="$cores" VIEWS_CPUS="$cores" "$@"
}

# The command prints its verdict last, and writes it into the level's report.
# The old report goes first, so that a run that never starts leaves none for
# the top's level check to read.
level_signoff() {
  local target=$1 design=$2 verdict
  rm -f "build/signoff/$design/report.json"
  make_on "$signoff_cores" "signoff-$target" THREADS="$threads" SIGNOFF_FLAGS="$flags" 2>&1 \
    | tee "$logs/signoff_$target.out"
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$logs/signoff_$target.out" | tail -n 1)
  [ -s "build/signoff/$design/report.json" ] || { echo "signoff $target: no build/signoff/$design/report.json"; return 1; }
  echo "signoff $target: ${verdict:-no verdict}"
  [ "$verdict" = "SIGNOFF PASS" ]
}

# At each grade the partition first, since the top reads its views and its
# verdict at the same grade. The block's IR reads the 150 MHz runs.
signoff_runs() {
  step signoff_partition_150mhz level_signoff partition-150mhz gifhorn_partition_150mhz
  step signoff_top_150mhz level_signoff top-150mhz gifhorn_150mhz
  step signoff_partition level_signoff partition gifhorn_partition
  step signoff_top level_signoff top gifhorn
  step ir_block make_on "$signoff_cores" ir-block
}

project_checks() {
  step recommended_rules tests/recommended_rules/run.sh build/gifhorn/final/gifhorn.gds gifhorn \
    "$logs/recommended_rules"
  step recommended_rules_fault tests/recommended_rules/fault.sh "$logs/recommended_rules_fault"
  step supply_taps python3 tests/supply_taps.py signoff/gifhorn.common.toml build/gifhorn/power/supply_taps.toml
  step supply_landings python3 tests/supply_taps.py signoff/gifhorn_partition.common.toml \
    build/gifhorn_partition/final/supply_landings.toml
  step spare_inventory make_on "$check_cores" spare-inventory
  step scan_partition env SCAN_STAGE=final tests/scan/run.sh gifhorn_partition "$logs/scan_partition"
  step scan_top env SCAN_STAGE=final tests/scan/run.sh gifhorn "$logs/scan_top"
  step reset_x tests/reset_x/run.sh "$logs/reset_x"
  step mbist_gate tests/mbist_gate/run.sh "$logs/mbist_gate"
  step port_cases make_on "$check_cores" port-cases
  step port_cases_mutants make_on "$check_cores" port-cases-mutants
  step port_cases_netlists make_on "$check_cores" port-cases-netlists
  step flat_timing_150mhz make_on "$check_cores" flat-timing-check-150mhz
  step flat_timing make_on "$check_cores" flat-timing-check
  step outline make_on "$check_cores" outline
  step check_placed make_on "$check_cores" check-placed
  step equiv make_on "$check_cores" equiv EQUIV_STAGE=final
  step equiv_fault make_on "$check_cores" equiv-fault EQUIV_STAGE=final
  step views_150mhz make_on "$check_cores" -j 2 views views-check-150mhz
  step views make_on "$check_cores" -j 2 views views-check
  step routing_margin make_on "$check_cores" routing-margin
  step lanes1 make_on "$check_cores" lanes1
  step miss_flag_mutants make_on "$check_cores" miss-flag-mutants
}

# Synthesis and both layouts to GDS in one make, before anything reads them
step layout taskset -c "$place_cores" make PLACE_CPUS="$place_cores" final-partition final-top \
  || blocked="the layout failed"

# The lanes below start make side by side, so none of them may find a layout target to remake
if [ -z "$blocked" ] && ! make -q --no-print-directory final-partition final-top; then
  blocked="the layout targets are not up to date after the layout step"
fi

lane "$signoff_cores" signoff_runs
signoff=$!
lane "$check_cores" project_checks
project=$!
finish $signoff signoff_runs
finish $project project_checks

# One line a check, in a fixed order, then any other step or lane; a check
# with no verdict did not run and fails
echo
echo "signoff: checks of $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')"
for name in $checks; do
  line=$(grep -E "^[A-Z]+ +$name( |$)" "$results")
  if [ -z "$line" ]; then
    line=$(printf 'FAIL  %-28s        no verdict, did not run' "$name")
    echo "$line" >> "$results"
  fi
  echo "$line"
done
grep -vE "^[A-Z]+ +($(echo $checks | tr ' ' '|'))( |$)" "$results"
count_steps
