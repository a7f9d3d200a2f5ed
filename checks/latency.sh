#!/usr/bin/env bash
# ============================================================================
# latency.sh : through-bus stages and pop to reinsertion
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings
export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}

run_check latency 300
