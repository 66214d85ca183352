# ============================================================================
# route.mk
# Routing settings of the IFU
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(IFU_ROOT)/flow/route_reports.tcl

# Timing is repaired after the tree, where each pass at this size takes
# seconds; the flow's second repair at global route is left out so that a
# whole pass to GDS fits in one session. Setup at global route is reported
# by path class.
export SKIP_INCREMENTAL_REPAIR = 1
