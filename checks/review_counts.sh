#!/usr/bin/env bash
# ============================================================================
# review_counts.sh : figures for review items DR-9 and DR-12
# ============================================================================
set -euo pipefail

source "$(dirname "$0")/lib.sh"
load_settings
export CHECK_ODB=${CHECK_ODB:-$BUILD/final/$DESIGN.odb}

run_check review_counts 300
