#!/usr/bin/env bash
# ============================================================================
# slvt_share.sh : SLVT share of the standard cells
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings
export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}

run_check slvt_share 300
