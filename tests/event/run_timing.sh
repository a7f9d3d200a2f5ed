#!/bin/bash
# ============================================================================
# run_timing.sh : trial synthesis and stage timing of tge_event
# ============================================================================
# Usage: tests/event/run_timing.sh

set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${EVENT_OUT_DIR:-/var/cache/wicker-tge/scratch/event}/synth

mkdir -p "$out_dir"

REPO=$repo OUT_DIR=$out_dir yosys -q -l "$out_dir/synth.log" -c "$repo/tests/event/synth_event.tcl" > /dev/null
status=0
OUT_DIR=$out_dir sta -no_splash -threads 4 -exit "$repo/tests/event/sta_event.tcl" > "$out_dir/sta.log" 2>&1 || status=$?

grep -E "cells$|DFF|ICG|Chip area" "$out_dir/synth_stat.txt"
cat "$out_dir/stage_slack.txt"
cat "$out_dir/summary.txt"
exit $status
