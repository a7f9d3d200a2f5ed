#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off run and the project's own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
build=${BUILD:-build}
out=$build/checks
mkdir -p "$out"

rows=()
failed=0

# Runs one check, keeps its log and its last line
check() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  local result=pass
  if ! "$@" >"$log" 2>&1; then
    result=FAIL
    failed=$((failed + 1))
  fi
  rows+=("$(printf '%-20s %-5s %6d s  %s' "$name" "$result" $((SECONDS - start)) "$(tail -n 1 "$log")")")
}

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every check of the sign-off command, both modes and all corners. Its
# figures go to runs/signoff.csv.
start=$SECONDS
signoff run signoff/wicker_tge.toml -j "$jobs" --record 2>&1 | tee "$out/signoff.log"
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/signoff.log" | tail -n 1)
case "$verdict" in
  "SIGNOFF PASS"* | "SIGNOFF OPEN"*) result=pass ;;
  *) result=FAIL; failed=$((failed + 1)) ;;
esac
rows+=("$(printf '%-20s %-5s %6d s  %s' signoff "$result" $((SECONDS - start)) "${verdict:-no verdict}")")

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
final=$build/final/wicker_tge.v
check layout     checks/layout.sh
check scan_shift checks/scan_shift.sh "$final" "$build/cts/chains.rpt"
check four_state checks/four_state.sh "$final"
check stage_table checks/stage_table.sh "${STAGE_RUN:-this build}" "$out/stage_slack.rst"

# Each own check must also fail on a broken input.
check layout_negative     tests/checks/layout_negative.sh
check scan_shift_negative tests/checks/scan_shift_negative.sh
check four_state_negative tests/checks/four_state_negative.sh "$final"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
printf '%-20s %-5s %8s  %s\n' Check Result Time "Last line"
printf '%s\n' "${rows[@]}" | tee "$out/signoff_summary.rpt"
[ "$failed" -eq 0 ]
