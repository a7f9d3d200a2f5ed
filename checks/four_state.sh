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
check=four_state
source "$root/checks/gate_sim.sh"

[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$out"
start=$SECONDS

# Cell models and port connections
cell_models
python3 "$here/bench.py" "$netlist" "$out/cells/cells.json" "$out" > "$out/bench.log" 2>&1 || true
summary_line "$out/bench.log" "[0-9]* ports" "bench includes not written"

# Testbench build
compile_bench

# Simulation, once for each value of word_toggle in reset
for start_value in 0 1; do
  simulate "$out/sim_word_toggle_$start_value.log" "FOUR STATE END" "+word_toggle=$start_value"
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
