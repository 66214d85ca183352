# ============================================================================
# clock_balance_stage.tcl
# Clock balance on global routes, between the tree and routing
# ============================================================================

# The balance runs in a process of its own and writes the tree database that
# the routing stage starts from. In the routing stage's own process, after
# the balance's direct edits of the database, the resizer's incremental
# parasitics refused to start (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# Routing settings, scan port buffers, scan enable leaves and slew repair
source $::env(IFU_ROOT)/flow/grt_setup.tcl

set route_args {-congestion_iterations 30 -verbose}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route {*}$route_args -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source $::env(IFU_ROOT)/flow/clock_balance.tcl
# The flow gives this database ids in DEF order before routing
# (flow/renumber.tcl) and writes 4_2_balance.odb from it.
orfs_write_db $::env(RESULTS_DIR)/4_2_1_balance.odb
