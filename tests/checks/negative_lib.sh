# ============================================================================
# negative_lib.sh : runner of the simulation check negative tests
# ============================================================================
# Sourced once check, root and out are set. The caller ends with totals.

mkdir -p "$out"

passed=0
failed=0

# expect NAME PATTERN ARGUMENT...
#
# checks/$check.sh must fail with PATTERN in its verdict line. Each case
# writes below $out/NAME through the check's own output variable.
expect() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  local status=0
  env "${check^^}_DIR=$out/$name" "checks/$check.sh" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif ! tail -n 1 "$log" | grep -Eq "^$check: FAIL .*$pattern"; then
    echo "FAIL $name: the check failed for another reason: $(tail -n 1 "$log")"
    failed=$((failed + 1))
  else
    echo "pass $name: $(tail -n 1 "$log")"
    passed=$((passed + 1))
  fi
}

totals() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
