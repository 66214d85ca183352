# ============================================================================
# route_reports.tcl
# Path classes after global routing
# ============================================================================

set ::ifu_parasitics  -global_routing
set ::ifu_path_report ifu_paths_grt.rpt
set ::ifu_path_stage  "global route"
source $::env(IFU_ROOT)/flow/path_report.tcl
