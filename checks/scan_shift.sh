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

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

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
python3 "$here/cells.py" "$out/cells" "$netlist" > "$out/cells.log" 2>&1 \
  || fail "$(tail -n 1 "$out/cells.log")"

# Chains, from the netlist
python3 "$here/trace.py" "$netlist" "$out/cells/cells.json" "$out" "${report:--}" "$root"/sim/*.v \
  > "$out/trace.log" 2>&1 || true
grep -q "^scan_shift: FAIL" "$out/trace.log" && { grep -m 1 "^scan_shift: FAIL" "$out/trace.log"; exit 1; }
grep -q "^scan_shift: [0-9]* chains" "$out/trace.log" || fail "chain trace stopped, see $out/trace.log"

# Simulation
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    "$here/scan_shift_tb.v" "$out/cells/cells.v" "$root"/sim/*.v "$netlist" \
    > "$out/compile.log" 2>&1; then
  fail "compile error, see $out/compile.log"
fi
status=0
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || status=$?
[ "$status" -eq 124 ] && fail "time-out after $time_limit s, see $out/sim.log"
[ "$status" -eq 0 ] || fail "simulator exit $status, see $out/sim.log"
grep -q "^SHIFT END" "$out/sim.log" || fail "no result in $out/sim.log"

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
