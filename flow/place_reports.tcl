# ============================================================================
# place_reports.tcl
# Path classes and placement pictures after detailed placement
# ============================================================================

source $::env(IFU_ROOT)/flow/path_report.tcl
source $::env(IFU_ROOT)/flow/placement_map.tcl
