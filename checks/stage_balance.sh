#!/usr/bin/env bash
# ============================================================================
# stage_balance.sh : event-pipeline stage slack spread at SS
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings

# checks/stage_table.sh runs through here under its own name.
name=${STAGE_SCRIPT:-stage_balance}

# --placement times the placed database with estimated parasitics and ideal
# clocks, for use before the first routed database exists.
export CHECK_PARASITICS=spef
if [ "${1:-}" = "--placement" ]; then
  CHECK_PARASITICS=placement
  CHECK_NOTE="estimated parasitics, ideal clocks"
  export CHECK_ODB=${CHECK_ODB:-$BUILD/place/$DESIGN.odb}
elif [ -n "${1:-}" ]; then
  echo "FAIL $name: unknown option $1 (only --placement)"
  exit 1
else
  export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}
  export CHECK_SPEF=${CHECK_SPEF:-${SIGNOFF_OUT:-$BUILD/signoff/$DESIGN}/parasitics/SS.spef}
  if [ ! -f "$CHECK_SPEF" ]; then
    echo "FAIL $name: no SPEF at $CHECK_SPEF (signoff run leaves it there)"
    exit 1
  fi
  if [ -f "$CHECK_ODB" ] && [ "$CHECK_SPEF" -ot "$CHECK_ODB" ]; then
    echo "FAIL $name: $CHECK_SPEF is older than $CHECK_ODB, run signoff again"
    exit 1
  fi
  CHECK_NOTE="signoff parasitics, propagated clocks"
fi

run_check "$name" 900
