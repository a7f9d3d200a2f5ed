#!/bin/sh
# ============================================================================
# run.sh : build and run the control and output unit bench
# ============================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-/var/cache/wicker-tge/scratch/ctrl/control}
seed=${SEED:-1}

mkdir -p "$build"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_control \
  --Mdir "$build" -o tb_control \
  "$rtl/tge_clock_gate.sv" \
  "$rtl/tge_reset_synchronizer.sv" \
  "$rtl/tge_output.sv" \
  "$rtl/tge_control.sv" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" \
  "$here/stub_heap.sv" \
  "$here/stub_event.sv" \
  "$here/tb_control.sv" > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

"$build/tb_control" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^PASS tb_control" "$build/run.log"
