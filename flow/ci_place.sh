#!/bin/bash
# ============================================================================
# ci_place.sh
# Synthesis to placement, early sign-off and floorplan check
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/ifu/base
reports=build/flow/reports/asap7/ifu/base
status=0

make --no-print-directory place FLOW_CORES=8 || exit 1

signoff run signoff/ifu.toml --early $results/3_place.odb || status=1

# The check reads the placed database as it stands; going through make again
# would rebuild it if the RTL moved during the run.
IFU_CHECK_ODB=$results/3_place.odb IFU_CHECK_REPORT=$reports/ifu_floorplan_check.rpt \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1

exit $status
