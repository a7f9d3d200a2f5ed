# ============================================================================
# gate_sim.sh : common steps of the gate-level simulation checks
# ============================================================================
# Sourced by four_state.sh and scan_shift.sh once check, root, here, out,
# netlist and time_limit are set.

fail() {
  echo "$check: FAIL $*"
  exit 1
}

cell_models() {
  python3 "$root/checks/scan_shift/cells.py" "$out/cells" "$netlist" > "$out/cells.log" 2>&1 \
    || fail "$(tail -n 1 "$out/cells.log")"
}

# summary_line LOG PATTERN MESSAGE
#
# The netlist scripts print their own FAIL line, which is passed on as the
# verdict. A log with neither that nor the summary line fails with MESSAGE.
summary_line() {
  local log=$1 pattern=$2 message=$3
  if grep -q "^$check: FAIL" "$log"; then
    grep -m 1 "^$check: FAIL" "$log"
    exit 1
  fi
  grep -q "^$check: $pattern" "$log" || fail "$message, see $log"
}

# checks/ is on the include path for clocks.vh.
compile_bench() {
  if ! iverilog -g2012 -o "$out/$check.vvp" -s "${check}_tb" -I "$out" -I "$root/checks" \
      "$here/${check}_tb.v" "$out/cells/cells.v" "$root"/sim/*.v "$netlist" \
      > "$out/compile.log" 2>&1; then
    fail "compile error, see $out/compile.log"
  fi
}

# simulate LOG END_LINE [PLUSARG...]
simulate() {
  local log=$1 end_line=$2
  shift 2
  local status=0
  timeout "$time_limit" vvp -n "$out/$check.vvp" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 124 ] && fail "time-out after $time_limit s, see $log"
  [ "$status" -eq 0 ] || fail "simulator exit $status, see $log"
  grep -q "^$end_line" "$log" || fail "no result in $log"
}
