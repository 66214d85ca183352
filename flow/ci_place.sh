#!/bin/bash
# ============================================================================
# ci_place.sh
# Synthesis to global placement, early sign-off and floorplan check
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

status=0

make --no-print-directory place FLOW_CORES=8 || exit 1

signoff run signoff/ifu.toml --early build/flow/results/asap7/ifu/base/3_place.odb || status=1

make --no-print-directory floorplan-check FLOW_CORES=8 || status=1

exit $status
