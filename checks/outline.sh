#!/usr/bin/env bash
# ============================================================================
# outline.sh : 3:2 outline, die area and core utilization
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings
export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}

run_check outline 300
