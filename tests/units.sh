#!/usr/bin/env bash
# ============================================================================
# units.sh : unit benches and the chained-ring bench
# ============================================================================
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=$root/build/unit
mkdir -p "$out"

passed=0
failed=0

bench() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $out/$name.log"
    tail -n 15 "$out/$name.log"
  fi
}

bench heap    make -s -C tests/heap run SCRATCH="$out/heap" SEEDS="1 2"
bench event   env EVENT_OUT_DIR="$out/event" tests/event/run_bench.sh 1
bench control env BUILD_DIR="$out/control" sh tests/control/run.sh
bench ring    env BUILD_DIR="$out/ring" sh tests/ring/run.sh
bench chain   env CHAIN_BUILD="$out/chain" tests/chain/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
