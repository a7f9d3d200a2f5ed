#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of every chain
# ============================================================================
# Usage: checks/scan_shift.sh NETLIST [CHAIN_REPORT]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/checks/scan_shift
netlist=${1:?usage: checks/scan_shift.sh NETLIST [CHAIN_REPORT]}
report=${2:-}
out=${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift}
time_limit=${SCAN_SHIFT_TIMEOUT:-600}
check=scan_shift
source "$root/checks/gate_sim.sh"

[ -f "$netlist" ] || fail "missing netlist $netlist"
if [ -z "$report" ] && [ -f "$root/build/stitch/chains.rpt" ]; then
  report=$root/build/stitch/chains.rpt
fi
if [ -n "$report" ] && [ ! -f "$report" ]; then
  fail "missing chain report $report"
fi
mkdir -p "$out"
start=$SECONDS

# Cell models
cell_models

# Chains, from the netlist
python3 "$here/trace.py" "$netlist" "$out/cells/cells.json" "$out" "${report:--}" "$root"/sim/*.v \
  > "$out/trace.log" 2>&1 || true
summary_line "$out/trace.log" "[0-9]* chains" "chain trace stopped"

# Simulation
compile_bench
simulate "$out/sim.log" "SHIFT END"

# Results
printf '%-5s  %-8s  %6s  %7s  %10s  %7s  %s\n' Chain Clock Length Checked Mismatches Unknown Result
verdict=""
while read -r _ chain clock length shifts checked mismatches unknown first; do
  result=pass
  if [ "$unknown" -gt 0 ]; then
    result=FAIL
    verdict=${verdict:-"chain $chain: scan_out[$chain] unknown at $unknown of $checked shifts after the chain is full (first at shift $first)"}
  elif [ "$mismatches" -gt 0 ]; then
    result=FAIL
    verdict=${verdict:-"chain $chain: scan_out[$chain] differs from scan_in[$chain] after $length shifts at $mismatches of $checked shifts (first at shift $first)"}
  elif [ "$checked" -eq 0 ]; then
    result=FAIL
    verdict=${verdict:-"chain $chain: nothing checked in $shifts shifts"}
  fi
  printf '%-5s  %-8s  %6s  %7s  %10s  %7s  %s\n' "$chain" "$clock" "$length" "$checked" "$mismatches" "$unknown" "$result"
done < <(grep "^CHAIN " "$out/sim.log")

echo "$(sed 's/^scan_shift: //' "$out/trace.log" | tail -n 1), $((SECONDS - start)) s"
if grep -q "^SHIFT END timeout" "$out/sim.log"; then
  verdict=${verdict:-"simulation limit reached before every chain was checked"}
fi
[ -z "$verdict" ] || fail "$verdict"
echo "scan_shift: PASS $(basename "$netlist")"
