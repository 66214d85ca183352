# ============================================================================
# route.mk
# Routing settings of the IFU
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(IFU_ROOT)/flow/route_reports.tcl
