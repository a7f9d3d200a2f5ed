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

# Specification and testbench
step lock_design_bench signoff run signoff/wicker_tge.toml --only lock,design,bench -j "$jobs" --out build/ci/signoff_bench
step mutants           signoff run signoff/wicker_tge.toml --only mutants -j "$jobs" --out build/ci/signoff_mutants
step coverage          signoff run signoff/wicker_tge.toml --only coverage -j "$jobs" --out build/ci/signoff_coverage
step unit_tests        tests/units.sh
step documents         tests/doc_check.sh

# Flow through global placement
step flow              make -s ci-place
step early             signoff run signoff/wicker_tge.toml --early build/place/wicker_tge.global.odb -j "$jobs" --out build/ci/signoff_early
step floorplan_targets make -s check-floorplan
step floorplan_negative make -s check-floorplan-negative

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
