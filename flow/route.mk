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

# Capacity held back per layer at global routing (flow/grt_setup.tcl). Set
# here, not in FASTROUTE_TCL, so that the placer's routability estimate keeps
# the platform's values.
export PRE_GLOBAL_ROUTE_TCL = $(IFU_ROOT)/flow/grt_setup.tcl
# Run r09b left 7 horizontal overflows (M4 1, M6 6) at the mouth of the
# way-select channel with M4 at 0.15 and M6 at 0.05, while M6 carried 26% of
# its capacity; its tree database routed globally without congestion with
# M4 at 0.10 and M6 at 0.
export IFU_GRT_ADJUSTMENT   = M2 0.55 M3 0.40 M4 0.10 M5 0.20 M6 0.0 M7 0.10
