#!/bin/bash
# Sign-off of both levels from synthesis to GDS, then the project's own checks on the same builds.
# A failing check that signoff/pending lists is shown as open. A level passes only on SIGNOFF PASS.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
label=signoff
logs=build/signoff_checks
never_open="signoff_partition signoff_top"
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

# Every check, in the order of the closing lines
checks="layout signoff_partition signoff_top ir_block supply_taps supply_landings spare_inventory scan_partition
  scan_top reset_x mbist_gate flat_timing outline check_placed equiv equiv_fault views routing_margin
  signoff_partition_eco signoff_top_eco ir_block_eco frozen_top_eco spare_inventory_eco scan_eco mbist_gate_eco reset_x_eco
  flat_timing_eco equiv_eco equiv_fault_eco views_eco routing_margin_eco mutants_eco lanes1_eco"

# Make on a lane's cores, with the tasksets inside the rules held to them too
make_on() {
  local cores=$1
  shift
  make PLACE_CPUS="$cores" EQUIV_CPUS="$cores" VIEWS_CPUS="$cores" "$@"
}

# The command prints its verdict last, and writes it into the level's report
level_signoff() {
  local level=$1 design=$2 verdict
  make_on "$signoff_cores" signoff-$level THREADS="$threads" SIGNOFF_FLAGS="$flags" 2>&1 | tee "$logs/signoff_$level.out"
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$logs/signoff_$level.out" | tail -n 1)
  [ -s "build/signoff/$design/report.json" ] || { echo "signoff $level: no build/signoff/$design/report.json"; return 1; }
  echo "signoff $level: ${verdict:-no verdict}"
  [ "$verdict" = "SIGNOFF PASS" ]
}

# The partition first, since the top reads its views and its verdict
signoff_runs() {
  step signoff_partition level_signoff partition gifhorn_partition
  step signoff_top level_signoff top gifhorn
  step ir_block make_on "$signoff_cores" ir-block
  step signoff_partition_eco level_signoff partition-eco gifhorn_partition_miss_flag
  step signoff_top_eco level_signoff top-eco gifhorn_miss_flag
  step ir_block_eco make_on "$signoff_cores" eco-ir-block
}

flat_timing() {
  make_on "$check_cores" flat-timing && python3 flow/flat_summary.py --check build/gifhorn/flat/figures.txt
}

project_checks() {
  step supply_taps python3 tests/supply_taps.py signoff/gifhorn.common.toml build/gifhorn/power/supply_taps.toml
  step supply_landings python3 tests/supply_taps.py signoff/gifhorn_partition.common.toml \
    build/gifhorn_partition/final/supply_landings.toml
  step spare_inventory make_on "$check_cores" spare-inventory
  step scan_partition env SCAN_STAGE=final tests/scan/run.sh gifhorn_partition "$logs/scan_partition"
  step scan_top env SCAN_STAGE=final tests/scan/run.sh gifhorn "$logs/scan_top"
  step reset_x tests/reset_x/run.sh "$logs/reset_x"
  step mbist_gate tests/mbist_gate/run.sh "$logs/mbist_gate"
  step flat_timing flat_timing
  step outline make_on "$check_cores" outline
  step check_placed make_on "$check_cores" check-placed
  step equiv make_on "$check_cores" equiv EQUIV_STAGE=final
  step equiv_fault make_on "$check_cores" equiv-fault EQUIV_STAGE=final
  step views make_on "$check_cores" views views-check
  step routing_margin make_on "$check_cores" routing-margin
  step frozen_top_eco cmp build/gifhorn/final/gifhorn.def build/gifhorn_eco/final/gifhorn.def
  step spare_inventory_eco make_on "$check_cores" eco-spare-inventory
  step scan_eco make_on "$check_cores" eco-scan
  step mbist_gate_eco make_on "$check_cores" eco-mbist-gate
  step reset_x_eco make_on "$check_cores" eco-reset-x
  step flat_timing_eco make_on "$check_cores" eco-flat-timing
  step equiv_eco make_on "$check_cores" eco-equiv
  step equiv_fault_eco make_on "$check_cores" eco-equiv-fault
  step views_eco make_on "$check_cores" eco-views eco-views-check
  step routing_margin_eco make_on "$check_cores" routing-margin-partition \
    MARGIN_LOG=build/gifhorn_partition_eco/route/eco_miss_flag.log
  step mutants_eco taskset -c "$check_cores" make eco-mutants
  step lanes1_eco taskset -c "$check_cores" make eco-lanes1
}

# Synthesis and both layouts to GDS in one make, before anything reads them
step layout taskset -c "$place_cores" make PLACE_CPUS="$place_cores" final-partition final-top eco-layouts \
  || blocked="the layout failed"

# The lanes below start make side by side, so none of them may find a layout target to remake
if [ -z "$blocked" ] && ! make -q --no-print-directory final-partition final-top eco-layouts; then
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
