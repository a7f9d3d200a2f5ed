#!/usr/bin/env bash
# ============================================================================
# layout.sh : every layout check of the project in one table
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

# --placement runs the checks on the placed database, with estimated
# parasitics for the stage balance.
stage_option=()
if [ "${1:-}" = "--placement" ]; then
  stage_option=(--placement)
  export CHECK_ODB=${CHECK_ODB:-${BUILD:-build}/place/wicker_tge.odb}
elif [ -n "${1:-}" ]; then
  echo "FAIL layout: unknown option $1 (only --placement)"
  exit 1
fi

base=${CHECKS_OUT:-${BUILD:-build}/checks}
mkdir -p "$base"
table=$base/layout.rpt
: > "$table"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
for check in stage_balance register_fanout slvt_share outline latency review_counts; do
  options=()
  if [ "$check" = stage_balance ]; then
    options=("${stage_option[@]}")
  fi
  start=$SECONDS
  if output=$(CHECK_OUT=$base/$check "checks/$check.sh" "${options[@]}" 2>&1); then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%s\n' "$output" > "$base/$check.out"
  {
    printf '%s\n' "$output" | grep -E '^(  |PASS|FAIL)' | grep -v '^  Item ' \
      | sed -E "s/^  /$(printf '%-16s' "$check")/; s/^(PASS|FAIL) $check:? ?(.*)$/$(printf '%-16s' "$check")\1 \2 ($((SECONDS - start)) s)/; s/  \(/ (/"
  } >> "$table"
done

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# The SDC sets no set_max_transition -clock_path, so there is no clock-path
# slew target of the project's own to measure. The signoff clocks check
# holds clock-pin slew to the kit's limit. A limit added to the SDC later
# must get a check here.
if grep -q -- '-clock_path' constraints/*.sdc; then
  echo "clock_slew      FAIL a -clock_path limit is now set in constraints/, with no check of its own" >> "$table"
  failed=$((failed + 1))
else
  echo "clock_slew      not applicable, no -clock_path limit in the SDC; signoff checks clock-pin slew" >> "$table"
fi

printf '%-16s%-44s %12s %14s  %s\n' Check Item Figure Limit Result
cat "$table"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
