#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the testbench with Verilator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-/var/cache/wicker-tge/scratch/tb}
threads=${TB_THREADS:-4}
period_ns=${PERIOD_NS:-0.943}

all_tests=(
  workload
  stalls
  ring_commands
  start_stop_access
  start_order_range
  heap_stress
  min_gap_saturated
  event_arithmetic
  reset_in_traffic
  reset_crossing
  start_race
  range_and_cut
)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

cd "$root"
rtl_files=(rtl/*.sv)
sim_files=()
for file in sim/*.v; do
  [ -e "$file" ] && sim_files+=("$file")
done
icg_model=sim/ICGx2_ASAP7_75t_L.sv

usage() {
  echo "usage: tb/run.sh [--lint | --selftest | --build] [TEST ...]"
}

# ----------------------------------------------------------------------------
# Lint of the RTL with the macro and clock gate models
# ----------------------------------------------------------------------------

lint() {
  verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-MULTITOP --timing \
    --top-module wicker_tge "${rtl_files[@]}" "${sim_files[@]}" "$icg_model"
}

# ----------------------------------------------------------------------------
# Model known-answer checks
# ----------------------------------------------------------------------------

selftest() {
  mkdir -p "$out/selftest"
  verilator --binary --timing -Wno-fatal -j "$threads" --top-module tge_model_selftest \
    --Mdir "$out/selftest/obj" -o selftest \
    model/tge_model.sv tb/dev/tge_model_selftest.sv > "$out/selftest/build.log" 2>&1
  "$out/selftest/obj/selftest" | tee "$out/selftest/run.log"
  grep -q "MODEL SELFTEST PASS" "$out/selftest/run.log"
}

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

build() {
  mkdir -p "$out"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module wicker_tge_tb \
      -Itb --Mdir "$out/obj" -o wicker_tge_tb \
      model/tge_model.sv tb/wicker_tge_tb.sv "${rtl_files[@]}" "${sim_files[@]}" "$icg_model" \
      > "$out/build.log" 2>&1; then
    grep -E "%Error" "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run_one() {
  local test=$1
  local log="$out/$test.log"
  local start end verdict
  start=$(date +%s.%N)
  "$out/obj/wicker_tge_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf "%-20s %s %6.2f s  %s\n" "$test" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 -E 'BENCH FAIL|FIGURE' "$log" || true)"
}

case "${1:-}" in
  --lint) lint; exit ;;
  --selftest) selftest; exit ;;
  --build) build; exit ;;
  -h|--help) usage; exit ;;
esac

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")

build
export -f run_one
export out period_ns
printf "%s\n" "${tests[@]}" | xargs -P "$threads" -I{} bash -c 'run_one {}' | tee "$out/summary.txt"
! grep -q " FAIL " "$out/summary.txt"
