#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

mkdir -p build/ci

# The patched copy of Change A comes first, since make must not run twice
# at once on one build folder.
step change_a_source   make -s change-a-src

# Flow through global placement, in the background while the bench,
# mutant and coverage runs go on
flow_start=$SECONDS
make -s ci-place > build/ci/flow.log 2>&1 &
flow_pid=$!

# Specification and testbench
step lock_design_bench signoff run signoff/wicker_tge.toml --only lock,design,bench -j "$jobs" --out build/ci/signoff_bench
step mutants           signoff run signoff/wicker_tge.toml --only mutants -j "$jobs" --out build/ci/signoff_mutants
step coverage          signoff run signoff/wicker_tge.toml --only coverage -j "$jobs" --out build/ci/signoff_coverage
step unit_tests        tests/units.sh
step documents         tests/doc_check.sh

# Change A, on the copy that make patches
step change_a_bench    signoff run signoff/wicker_tge_change_a.toml --only lock,design,bench -j "$jobs" --out build/ci/change_a_bench
step change_a_mutants  signoff run signoff/wicker_tge_change_a.toml --only mutants -j "$jobs" --out build/ci/change_a_mutants
step change_a_coverage signoff run signoff/wicker_tge_change_a.toml --only coverage -j "$jobs" --out build/ci/change_a_coverage
step change_a_units    bash -c "cd build/change_a/src && tests/units.sh"

# Flow checks, once placement has finished
echo "== flow: make -s ci-place"
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "   pass ($((SECONDS - flow_start)) s)"
else
  failed=$((failed + 1))
  failures+=(flow)
  echo "   FAIL ($((SECONDS - flow_start)) s), last lines of build/ci/flow.log:"
  tail -n 25 build/ci/flow.log | sed 's/^/   | /'
fi
step early             signoff run signoff/wicker_tge.toml --early build/place/wicker_tge.global.odb -j "$jobs" --out build/ci/signoff_early
step floorplan_targets make -s check-floorplan
step floorplan_negative make -s check-floorplan-negative

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
