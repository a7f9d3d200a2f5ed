#!/bin/bash
# ============================================================================
# run_bench.sh : build and run the tge_event unit testbench
# ============================================================================
# Usage: tests/event/run_bench.sh [seed] [runs]

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${EVENT_OUT_DIR:-/var/cache/wicker-tge/scratch/event}/bench
seed=${1:-1}
runs=${2:-6}

mkdir -p "$out_dir"

verilator --binary --timing --assert -j 4 \
  --timescale 1ns/1ps \
  -Wno-fatal -Wno-TICKCOUNT -Wno-PINCONNECTEMPTY \
  --top-module tb_event \
  --Mdir "$out_dir/obj" -o tb_event \
  "$repo/tests/event/tb_event.sv" \
  "$repo/sim/ICGx2_ASAP7_75t_L.sv" \
  "$repo/sim/fake_ram_model.v" \
  "$repo/sim/fakeram_256x128.v" \
  "$repo/sim/fakeram_256x64.v" \
  "$repo"/rtl/tge_event.sv \
  "$repo"/rtl/tge_taus.sv \
  "$repo"/rtl/tge_uniform_decode.sv \
  "$repo"/rtl/tge_interpolator.sv \
  "$repo"/rtl/tge_gap_scaler.sv \
  "$repo"/rtl/tge_csa_tree.sv \
  "$repo"/rtl/tge_adder.sv \
  "$repo"/rtl/tge_sram.sv \
  "$repo"/rtl/tge_clock_gate.sv \
  > "$out_dir/build.log" 2>&1 || { tail -40 "$out_dir/build.log"; exit 1; }

"$out_dir/obj/tb_event" +verilator+seed+"$seed" +runs="$runs" | tee "$out_dir/run_seed$seed.log"
