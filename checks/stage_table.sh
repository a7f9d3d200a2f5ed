#!/usr/bin/env bash
# ============================================================================
# stage_table.sh : setup slack table of the event-pipeline stages
# ============================================================================
# Usage: checks/stage_table.sh RUN [TABLE]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
source "$here/lib.sh"

export STAGE_RUN=${1:-${STAGE_RUN:-}}
if [ -z "$STAGE_RUN" ]; then
  echo "FAIL stage_table: no run name (argument or STAGE_RUN)"
  exit 1
fi
export STAGE_TABLE=${2:-doc/stage_slack.rst}

# The timing goes through the stage-balance script under this script's name,
# so that both read the same database and SPEF.
out=${CHECK_OUT:-$BUILD/checks/stage_table}
export STAGE_TABLE_DRAFT=$out/stage_slack.draft.rst
mkdir -p "$out"
rm -f "$STAGE_TABLE_DRAFT"
STAGE_SCRIPT=stage_table "$here/stage_balance.sh"

if [ ! -s "$STAGE_TABLE_DRAFT" ]; then
  echo "FAIL stage_table: no table written, log in $out/stage_table.log"
  exit 1
fi
mv "$STAGE_TABLE_DRAFT" "$STAGE_TABLE"
echo "PASS stage_table: $STAGE_TABLE for run $STAGE_RUN"
