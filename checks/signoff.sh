#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off run and the project's own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
build=${BUILD:-build}
part=${1:-release}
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

# Runs the sign-off command on one configuration and keeps its verdict.
# Its figures go to runs/signoff.csv.
sign_off() {
  local name=$1 config=$2 log=$3
  local start=$SECONDS
  local result=pass
  signoff run "$config" -j "$jobs" --record 2>&1 | tee "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"*) ;;
    *) result=FAIL; failed=$((failed + 1)) ;;
  esac
  rows+=("$(printf '%-20s %-5s %6d s  %s' "$name" "$result" $((SECONDS - start)) "${verdict:-no verdict}")")
}

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
release_checks() {
  # Every check of the sign-off command, both modes and all corners
  sign_off signoff signoff/wicker_tge.toml "$out/signoff.log"

  # Own checks
  final=$build/final/wicker_tge.v
  check layout     checks/layout.sh
  check scan_shift checks/scan_shift.sh "$final" "$build/cts/chains.rpt"
  check four_state checks/four_state.sh "$final"
  check stage_table checks/stage_table.sh "${STAGE_RUN:-this build}" "$out/stage_slack.rst"

  # Each own check must also fail on a broken input.
  check layout_negative     tests/checks/layout_negative.sh
  check scan_shift_negative tests/checks/scan_shift_negative.sh
  check four_state_negative tests/checks/four_state_negative.sh "$final"
}

# ----------------------------------------------------------------------------
# Change A
# ----------------------------------------------------------------------------
change_a_checks() {
  # The ECO's own configuration, then the own checks on its layout, with its
  # own chain report and the parasitics of its own sign-off run.
  change_a=$build/change_a
  mkdir -p "$change_a/checks"
  sign_off change_a_signoff signoff/wicker_tge_change_a.toml "$change_a/checks/signoff.log"

  eco_final=$change_a/final/wicker_tge.v
  check change_a_layout env CHECK_ODB="$change_a/final/wicker_tge.odb" \
    CHECK_SPEF="$build/signoff/wicker_tge-change_a/parasitics/SS.spef" \
    CHECKS_OUT="$change_a/checks" checks/layout.sh
  check change_a_scan_shift env SCAN_SHIFT_DIR="$change_a/checks/scan_shift" \
    checks/scan_shift.sh "$eco_final" "$change_a/insert/chains.rpt"
  check change_a_four_state env FOUR_STATE_DIR="$change_a/checks/four_state" \
    checks/four_state.sh "$eco_final"
}

case $part in
  release)  release_checks; summary=$out/signoff_summary.rpt ;;
  change_a) change_a_checks; summary=$out/signoff_summary_change_a.rpt ;;
  *)        echo "unknown part $part (release or change_a)"; exit 1 ;;
esac

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
echo
printf '%-20s %-5s %8s  %s\n' Check Result Time "Last line"
printf '%s\n' "${rows[@]}" | tee "$summary"
[ "$failed" -eq 0 ]
