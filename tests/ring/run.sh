#!/bin/sh
# ============================================================================
# run.sh : build the ring bench once and run it at each clock ratio
# ============================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/wicker-tge/scratch/ctrl/ring}
seed=${SEED:-1}

mkdir -p "$build"

verilator --binary --timing --assert -j 4 --timescale 1ns/1fs --sched-zero-delay -Wno-ZERODLY \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_ring \
  --Mdir "$build" -o tb_ring \
  "$rtl/tge_synchronizer.sv" \
  "$rtl/tge_reset_synchronizer.sv" \
  "$rtl/tge_command_pkg.sv" \
  "$rtl/tge_ring.sv" \
  "$rtl/tge_ring_crossing.sv" \
  "$here/stub_engine.sv" \
  "$here/ring_slice.sv" \
  "$here/tb_ring.sv" > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

# Ring clock at 10 ns, then at exactly four clk periods with the phase
# stepped through one clk period, then with a slow drift.
status=0
run() {
  log="$build/run_$1.log"
  shift
  if "$build/tb_ring" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" > "$log" 2>&1 \
     && grep -q "^PASS tb_ring" "$log"; then
    echo "pass $*"
  else
    echo "FAIL $* (see $log)"
    grep ERROR "$log" | head -n 5
    status=1
  fi
}

run slow +ring_period=10.0 +ring_offset=0.3
for step in 0 1 2 3 4 5 6 7; do
  run "ratio4_$step" +ring_period=3.772 +ring_offset=$(echo "0.05 + $step * 0.943 / 8" | bc -l)
done
run drift +ring_period=3.7725 +ring_offset=0.2

exit $status
