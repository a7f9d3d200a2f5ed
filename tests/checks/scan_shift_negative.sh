#!/usr/bin/env bash
# ============================================================================
# scan_shift_negative.sh : the scan shift check fails on broken netlists
# ============================================================================
# Usage: tests/checks/scan_shift_negative.sh [NETLIST CHAIN_REPORT]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/tests/cases/scan_shift_fixture.v}
report=${2:-$root/tests/cases/scan_shift_fixture.rpt}
out=${SCAN_SHIFT_NEGATIVE_DIR:-$root/build/checks/scan_shift_negative}
check=scan_shift
source "$root/tests/checks/negative_lib.sh"

cd "$root"

# Structural faults, found by the trace
flop=$(python3 tests/checks/scan_shift_break.py skip "$netlist" "$out/skip.v")
expect skipped_flop "scan flop $flop is on no chain" "$out/skip.v" "$report"

awk '$1 == "3" { $3 = $3 + 1 } { print }' "$report" > "$out/length.rpt"
expect report_length "chain 3 length is [0-9]+ in the netlist and [0-9]+ in" "$netlist" "$out/length.rpt"

expect missing_netlist "missing netlist" "$out/none.v" "$report"

# Faults that only the simulation shows
python3 tests/checks/scan_shift_break.py shift_off "$netlist" "$out/shift_off.v" > /dev/null
expect shift_off "scan_out\[[0-9]+\] differs from scan_in\[[0-9]+\] after" "$out/shift_off.v" "$report"

python3 tests/checks/scan_shift_break.py scan_enable_open "$netlist" "$out/scan_enable_open.v" > /dev/null
expect scan_enable_open "scan_out\[[0-9]+\] unknown at" "$out/scan_enable_open.v" "$report"

totals
