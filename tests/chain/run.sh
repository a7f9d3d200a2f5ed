#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the chained-ring bench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CHAIN_BUILD:-$root/build/chain}
threads=${TB_THREADS:-4}

cd "$root"
sim_files=()
for file in sim/*.v; do
  [ -e "$file" ] && sim_files+=("$file")
done

# Clock gates run on the model of the cell
mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module tge_chain_tb \
    -Itb --Mdir "$out/obj" -o tge_chain_tb \
    tests/chain/tge_chain_tb.sv rtl/*.sv "${sim_files[@]}" sim/ICGx2_ASAP7_75t_L.sv \
    > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "chain bench build failed, see $out/build.log"
  exit 1
fi

"$out/obj/tge_chain_tb" +period_ns=0.943 | tee "$out/run.log"
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"
