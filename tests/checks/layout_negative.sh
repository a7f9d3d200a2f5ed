#!/usr/bin/env bash
# ============================================================================
# layout_negative.sh : each layout check fails on a faulty input
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/../.."

# The faults are made in memory on the final database, or on the placed one
# while no final database exists.
odb=${CHECK_ODB:-build/final/wicker_tge.odb}
if [ ! -f "$odb" ]; then
  odb=build/place/wicker_tge.odb
fi
scratch=${CHECKS_OUT:-build/checks}/negative
mkdir -p "$scratch"
edits=tests/checks
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must fail with PATTERN in its
# last line.
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$scratch/$name.log status=0
  CHECK_OUT=$scratch/$name "$@" > "$log" 2>&1 || status=$?
  local verdict
  verdict=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif ! grep -Eq -- "$pattern" <<< "$verdict"; then
    echo "FAIL $name: failed for another reason: $verdict"
    failed=$((failed + 1))
  else
    echo "pass $name: $verdict"
    passed=$((passed + 1))
  fi
}

# edited NAME EDIT PATTERN CHECK [OPTION]: as expect, on the database as
# changed in memory by tests/checks/edit_EDIT.tcl
edited() {
  local name=$1 edit=$2 pattern=$3 check=$4
  shift 4
  CHECK_EDIT=$edits/edit_$edit.tcl expect "$name" "$pattern" "checks/$check.sh" "$@"
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
export CHECK_ODB=$odb

edited die_edge die_edge 'FAIL outline: die aspect 1\.2[0-9]* is [0-9.]*% off 3:2' outline
edited fanout fanout 'FAIL register_fanout: 1 register outputs drive more than 24 loads, worst u_pbus\.stage1\\\[0\\\]_reg/QN with 3[0-9]' register_fanout
edited slvt_swap slvt 'FAIL slvt_share: SLVT share [0-9.]+% of [0-9]+ cells, limit 32' slvt_share
edited stage_rename stage_rename 'FAIL stage_balance: stage s12 has no registers in u_event' stage_balance --placement

SIGNOFF_OUT=$scratch/no_signoff \
  expect no_spef 'FAIL stage_balance: no SPEF at' checks/stage_balance.sh

# The slack table shares the stage code and writes nothing when it fails.
edited table_stage_rename stage_rename 'FAIL stage_table: stage s12 has no registers in u_event' \
  stage_table negative "$scratch/stage_slack.rst"
SIGNOFF_OUT=$scratch/no_signoff \
  expect table_no_spef 'FAIL stage_table: no SPEF at' checks/stage_table.sh negative "$scratch/stage_slack.rst"

edited bus_third_flop bus_flop 'FAIL latency: through bus: pbus_in\[5\] passes register 3 at extra_bus_flop' latency
edited event_stages event_stages 'FAIL latency: pop to reinsertion takes 16 cycles' latency
edited ring_flops ring_flops 'FAIL review_counts: ring_clk flops [0-9]+, more than the planned 110' review_counts
edited ring_hold ring_hold 'FAIL review_counts: hold cells on ring_clk paths [0-9]*, more than the planned' review_counts

# ----------------------------------------------------------------------------
# Runner: unparsed report, missing input, time-out
# ----------------------------------------------------------------------------
edited report_line report_line "FAIL slvt_share: unparsed report line 'stray line" slvt_share

CHECK_ODB=$scratch/missing.odb \
  expect missing_database 'FAIL outline: no database at' checks/outline.sh

CHECK_TIMEOUT=2 \
  expect time_out 'FAIL latency: timed out after 2 s' checks/latency.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
