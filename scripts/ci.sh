#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and ends with the count of passed and failed steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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
  mkdir -p build/ci
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  [ $status -eq 0 ] && verdict "$log"
}

step lock signoff lock

for level in rdc_top rdc_bank rdc_tracker; do
  step "function_$level" signoff_step "function_$level" run signoff/$level.toml --only lock,design,bench --out build/ci/function_$level
done

step mutants signoff_step mutants run signoff/rdc_top.toml --only mutants -j 4 --out build/ci/mutants
step coverage signoff_step coverage run signoff/rdc_top.toml --only coverage -j 4 --out build/ci/coverage

step flow_rdc_bank make -s ci-flow
step floorplan_check make -s check-floorplan
step scan_shift_rdc_bank scripts/scan_shift/run.sh -o build/ci/scan_shift rdc_bank build/rdc_bank/5_1_global_place.odb

for level in rdc_bank rdc_tracker rdc_top; do
  step "early_$level" make -s early-$level
done

step xcheck_rtl scripts/xcheck/run.sh -o build/ci/xcheck_rtl rtl
step xcheck_synthesis scripts/xcheck/run.sh -o build/ci/xcheck_gate gate

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
