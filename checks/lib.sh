# ============================================================================
# lib.sh : common runner of the layout checks
# ============================================================================
# Sourced by each check script, which then calls run_check.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

export BUILD=${BUILD:-build}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# The library lists come from flow/settings.mk itself, so that the checks
# read exactly what the flow reads.
load_settings() {
  local listing
  listing=$(make -s --no-print-directory -f flow/settings.mk -f - checks-settings <<'EOF'
checks-settings:
	@printf '%s\n' 'DESIGN=$(DESIGN)' 'PLATFORM_DIR=$(PLATFORM_DIR)' 'SS_LIBS=$(SS_LIBS)' 'MACRO_LIBS=$(MACRO_LIBS)'
EOF
  )
  local line
  while IFS= read -r line; do
    export "${line%%=*}=${line#*=}"
  done <<< "$listing"
  export SDC_FILE=${SDC_FILE:-$root/constraints/$DESIGN.func.sdc}
}

# ----------------------------------------------------------------------------
# Running one check
# ----------------------------------------------------------------------------
# run_check NAME SECONDS
#
# Runs checks/NAME.tcl in OpenROAD on CHECK_ODB and prints its table. The
# script writes rows to the report as tab-separated fields:
#   row   ITEM  FIGURE  LIMIT  RESULT    (RESULT is pass, FAIL or report)
#   fail  MESSAGE
#   end
# Anything else in the report, a missing end line, a crash or a time-out
# fails the check.
run_check() {
  local name=$1
  local seconds=${CHECK_TIMEOUT:-$2}
  local out=${CHECK_OUT:-$BUILD/checks/$name}
  local report=$out/$name.rpt
  local log=$out/$name.log

  mkdir -p "$out"
  rm -f "$report" "$log"
  export CHECK_REPORT=$report

  if [ ! -f "$CHECK_ODB" ]; then
    echo "FAIL $name: no database at $CHECK_ODB"
    return 1
  fi
  if [ -n "${CHECK_EDIT:-}" ]; then
    echo "$name: $CHECK_ODB${CHECK_NOTE:+, $CHECK_NOTE}, edited in memory by $CHECK_EDIT"
  else
    echo "$name: $CHECK_ODB${CHECK_NOTE:+, $CHECK_NOTE}"
  fi

  local status=0
  timeout --kill-after=10 "$seconds" \
    openroad -exit -no_splash -threads 2 "$root/checks/$name.tcl" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL $name: timed out after $seconds s, log in $log"
    return 1
  fi

  local rows=() failures=() misses=() ended=0 kind item figure limit result extra
  if [ -f "$report" ]; then
    while IFS=$'\t' read -r kind item figure limit result extra; do
      case $kind in
        row)
          if [ -n "$extra" ] || [ -z "$result" ] \
             || ! [[ $figure =~ ^-?[0-9]+(\.[0-9]+)?$ ]] \
             || ! [[ $result =~ ^(pass|FAIL|report)$ ]]; then
            echo "FAIL $name: unparsed report line '$kind $item $figure $limit $result', report $report"
            return 1
          fi
          rows+=("$(printf '  %-44s %12s %14s  %s' "$item" "$figure" "$limit" "$result")")
          if [ "$result" = FAIL ]; then
            misses+=("$item is $figure against $limit")
          fi
          ;;
        fail)
          failures+=("$item")
          ;;
        end)
          ended=1
          ;;
        *)
          echo "FAIL $name: unparsed report line '$kind', report $report"
          return 1
          ;;
      esac
    done < "$report"
  fi

  if [ "${#rows[@]}" -gt 0 ]; then
    printf '  %-44s %12s %14s  %s\n' Item Figure Limit Result
    printf '%s\n' "${rows[@]}"
  fi

  if [ "$status" -ne 0 ] || [ "$ended" -ne 1 ]; then
    local reason
    reason=$(grep -m1 -E '^(Error|\[ERROR)' "$log" || true)
    echo "FAIL $name: OpenROAD stopped (exit $status) before the report was complete${reason:+: $reason}, log in $log"
    return 1
  fi
  if [ "${#rows[@]}" -eq 0 ]; then
    echo "FAIL $name: the report holds no figure, log in $log"
    return 1
  fi
  # The script's own messages say more than a failed row, so a row counts
  # only where the script gave none.
  if [ "${#failures[@]}" -eq 0 ] && [ "${#misses[@]}" -gt 0 ]; then
    failures=("${misses[@]}")
  fi
  if [ "${#failures[@]}" -gt 0 ]; then
    local more=""
    if [ "${#failures[@]}" -gt 1 ]; then
      more=" (and $(( ${#failures[@]} - 1 )) more)"
    fi
    echo "FAIL $name: ${failures[0]}$more"
    return 1
  fi
  echo "PASS $name"
}
