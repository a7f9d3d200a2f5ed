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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
export CHECK_ODB=$odb

CHECK_EDIT=$edits/edit_die_edge.tcl \
  expect die_edge 'FAIL outline: die aspect 1\.28[0-9]* is' checks/outline.sh

CHECK_EDIT=$edits/edit_fanout.tcl \
  expect fanout 'FAIL register_fanout: 1 register outputs drive more than 24 loads, worst u_pbus\.stage1\\\[0\\\]_reg/QN with 31' checks/register_fanout.sh

CHECK_EDIT=$edits/edit_slvt.tcl \
  expect slvt_swap 'FAIL slvt_share: SLVT share [0-9.]+% of [0-9]+ cells, limit 32' checks/slvt_share.sh

CHECK_EDIT=$edits/edit_stage_rename.tcl \
  expect stage_rename 'FAIL stage_balance: stage s12 has no registers in u_event' checks/stage_balance.sh --placement

SIGNOFF_OUT=$scratch/no_signoff \
  expect no_spef 'FAIL stage_balance: no SPEF at' checks/stage_balance.sh

CHECK_EDIT=$edits/edit_bus_flop.tcl \
  expect bus_third_flop 'FAIL latency: through bus: pbus_in\[5\] passes register 3 at extra_bus_flop' checks/latency.sh

CHECK_EDIT=$edits/edit_event_stages.tcl \
  expect event_stages 'FAIL latency: pop to reinsertion takes 16 cycles' checks/latency.sh

CHECK_EDIT=$edits/edit_ring_flops.tcl \
  expect ring_flops 'FAIL review_counts: ring_clk flops [0-9]+, more than the planned 110' checks/review_counts.sh

CHECK_EDIT=$edits/edit_ring_hold.tcl \
  expect ring_hold 'FAIL review_counts: hold cells on ring_clk paths 1101' checks/review_counts.sh

# ----------------------------------------------------------------------------
# Runner: unparsed report, missing input, time-out
# ----------------------------------------------------------------------------
CHECK_EDIT=$edits/edit_report_line.tcl \
  expect report_line "FAIL slvt_share: unparsed report line 'stray line" checks/slvt_share.sh

CHECK_ODB=$scratch/missing.odb \
  expect missing_database 'FAIL outline: no database at' checks/outline.sh

CHECK_TIMEOUT=2 \
  expect time_out 'FAIL latency: timed out after 2 s' checks/latency.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
