#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "PASS $((SECONDS - start))" > "$results/$name"
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    echo "FAIL $((SECONDS - start))" > "$results/$name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

verdict() {
  # a signoff run passes here when its last line is PASS, PARTIAL or OPEN
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  [ $status -eq 0 ] && verdict "$log"
}

# simulation lanes: testbench on every level, coverage, mutants
simulation_lane() {
  step lock signoff lock
  for level in rdc_top rdc_bank rdc_tracker; do
    step "function_$level" signoff_step "function_$level" run signoff/$level.toml --only lock,design,bench --out build/ci/function_$level
  done
  step xcheck_rtl scripts/xcheck/run.sh -o build/ci/xcheck_rtl rtl
}

coverage_lane() {
  step coverage signoff_step coverage run signoff/rdc_top.toml --only coverage -j 4 --out build/ci/coverage
}

mutant_lane() {
  step mutants signoff_step mutants run signoff/rdc_top.toml --only mutants -j 4 --out build/ci/mutants
}

# flow lane: the bank through global placement, then the checks on its database, and the top's
# floorplan and views on stand-ins for the partitions' views
flow_lane() {
  step flow_rdc_bank make -s ci-flow
  step floorplan_check make -s check-floorplan
  step floorplan_check_rdc_top make -s check-floorplan-top
  step abstract_rdc_top make -s check-abstract-top
  step scan_shift_rdc_bank scripts/scan_shift/run.sh -o build/ci/scan_shift rdc_bank build/rdc_bank/5_1_global_place.odb
  for level in rdc_bank rdc_tracker rdc_top; do
    step "early_$level" make -s early-$level
  done
}

mkdir -p build/ci
start=$SECONDS
lanes="simulation coverage mutant flow"
pids=()
for lane in $lanes; do
  ${lane}_lane > build/ci/lane_$lane.log 2>&1 &
  pids+=($!)
done
wait "${pids[@]}"

# the four-state check of the netlists needs every level's synthesis
step xcheck_synthesis scripts/xcheck/run.sh -o build/ci/xcheck_gate gate > build/ci/lane_xcheck.log 2>&1

for lane in $lanes xcheck; do
  echo "##### lane $lane"
  cat build/ci/lane_$lane.log
done

expected="lock function_rdc_top function_rdc_bank function_rdc_tracker coverage xcheck_rtl mutants
  flow_rdc_bank floorplan_check floorplan_check_rdc_top abstract_rdc_top scan_shift_rdc_bank early_rdc_bank
  early_rdc_tracker early_rdc_top xcheck_synthesis"
passed=0
failed=0
echo
for name in $expected; do
  # a step that left no result did not run, which counts as a failure
  result=$(cat "$results/$name" 2>/dev/null || echo "FAIL (no result)")
  echo "$name: $result"
  case $result in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
