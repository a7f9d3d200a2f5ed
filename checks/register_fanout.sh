#!/usr/bin/env bash
# ============================================================================
# register_fanout.sh : loads on every flop output
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings
export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}

run_check register_fanout 300
