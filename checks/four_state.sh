#!/usr/bin/env bash
# ============================================================================
# four_state.sh : control outputs never unknown after reset
# ============================================================================
# Usage: checks/four_state.sh [NETLIST]
#
# The synthesized netlist is simulated rather than the RTL, because Icarus
# does not take the concurrent assertions of the RTL. The gate level also
# propagates an X that an RTL if statement would quietly take as false.
#
# Control outputs: desc_valid and ring_out_valid. desc_data and ring_out_data
# are judged only while their valid is high. pbus_out (no reset by design)
# and scan_out (test data) are not judged.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/checks/four_state
netlist=${1:-$root/build/synth/wicker_tge.v}
out=${FOUR_STATE_DIR:-$root/build/checks/four_state}
time_limit=${FOUR_STATE_TIMEOUT:-300}

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out"
start=$SECONDS

# Cell models and port connections
python3 "$root/checks/scan_shift/cells.py" "$out/cells" "$netlist" > "$out/cells.log" 2>&1 \
  || fail "$(tail -n 1 "$out/cells.log")"
python3 "$here/bench.py" "$netlist" "$out/cells/cells.json" "$out" > "$out/bench.log" 2>&1 || true
grep -q "^four_state: FAIL" "$out/bench.log" && { grep -m 1 "^four_state: FAIL" "$out/bench.log"; exit 1; }
grep -q "^four_state: [0-9]* ports" "$out/bench.log" || fail "bench includes not written, see $out/bench.log"

# Testbench build
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -I "$out" \
    "$here/four_state_tb.v" "$out/cells/cells.v" "$root"/sim/*.v "$netlist" \
    > "$out/compile.log" 2>&1; then
  fail "compile error, see $out/compile.log"
fi

# Simulation, once for each value of word_toggle in reset
for start_value in 0 1; do
  log=$out/sim_word_toggle_$start_value.log
  status=0
  timeout "$time_limit" vvp -n "$out/four_state.vvp" "+word_toggle=$start_value" > "$log" 2>&1 || status=$?
  [ "$status" -eq 124 ] && fail "time-out after $time_limit s, see $log"
  [ "$status" -eq 0 ] || fail "simulator exit $status, see $log"
  grep -q "^FOUR STATE END" "$log" || fail "no result in $log"
done

# Results
printf '%-11s  %-15s  %-8s  %7s  %7s  %s\n' word_toggle Output Clock Samples Unknown Result
verdict=""
for start_value in 0 1; do
  log=$out/sim_word_toggle_$start_value.log
  while read -r _ signal clock samples unknown first; do
    result=pass
    [ "$samples" -eq 0 ] && result="not judged (valid low)"
    if [ "$unknown" -gt 0 ]; then
      result=FAIL
      verdict=${verdict:-"$signal is X or Z in $unknown of $samples samples after reset (first at $first ps, word_toggle $start_value)"}
    fi
    printf '%-11s  %-15s  %-8s  %7s  %7s  %s\n' "$start_value" "$signal" "$clock" "$samples" "$unknown" "$result"
  done < <(grep "^SIGNAL " "$log")
  for control in desc_valid ring_out_valid; do
    grep -q "^SIGNAL $control [a-z_]* [1-9]" "$log" || verdict=${verdict:-"$control was never sampled"}
  done
done

released=$(awk '/^RESET/ { printf "%s%s low for %d ps", sep, $2, $3; sep = ", " }' "$out/sim_word_toggle_0.log")
echo "$released, $(sed 's/^four_state: //' "$out/bench.log"), $((SECONDS - start)) s"
[ -z "$verdict" ] || fail "$verdict"
echo "four_state: PASS $(basename "$netlist")"
