# ============================================================================
# route.mk
# Routing settings of the IFU
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(IFU_ROOT)/flow/route_reports.tcl

# Timing is repaired after the tree and again at global route, on the
# global routes' parasitics. In run r10 setup went from -81.0 ps after the
# tree to -132.8 ps at global route with that repair left out, and the
# sign-off run found 25 slew pins at SS and hold misses of 20 to 25 ps that
# the tree repair had met on placement parasitics. The hook
# (flow/grt_setup.tcl) bounds the repair as after the tree: setup for at most
# IFU_GRT_SETUP_ITERATIONS iterations on the worst 5% of failing endpoints,
# and hold with a margin of IFU_GRT_HOLD_MARGIN (ps) in place of the
# placement's 20 ps, which buffered nearly every scan hop in run r06.
export SKIP_INCREMENTAL_REPAIR  = 0
export IFU_GRT_SETUP_ITERATIONS = 300
export IFU_GRT_HOLD_MARGIN      = 5

# Largest scan enable leaf net after the split at global route
export IFU_SE_LEAF_PINS         = 24

# Clock balance on the global routes (flow/clock_balance.tcl): register
# leaves within a window below the arrival that 98% of the registers meet, each delay buffer counted at about
# 20 ps at SS, and the SRAM clock pins at their offset from the register
# mean, later than it so that the redirect and target-buffer paths into the
# SRAM address pins gain, within a tolerance.
export IFU_CLOCK_WINDOW_PS     = 35
export IFU_CLOCK_DELAY_PS      = 20
export IFU_CLOCK_DELAY_CELL    = BUFx2_ASAP7_75t_L
export IFU_CLOCK_ROUNDS        = 4
export IFU_CLOCK_SLEW_PS       = 50
export IFU_CLOCK_TRUNK_PS      = 20
export IFU_CLOCK_LATE_SHARE    = 0.02
# The second try of r15 ran out of its 500 delay buffers in round 2 with the
# spread at 87.9 ps (154 leaves early); r13 had needed 243.
export IFU_CLOCK_MAX_DELAYS    = 1200
export IFU_SRAM_OFFSET_PS      = 10
export IFU_SRAM_TOLERANCE_PS   = 10

# Capacity held back per layer at global routing (flow/grt_setup.tcl). Set
# here, not in FASTROUTE_TCL, so that the placer's routability estimate keeps
# the platform's values.
export PRE_GLOBAL_ROUTE_TCL = $(IFU_ROOT)/flow/grt_setup.tcl
# Run r09b left 7 horizontal overflows (M4 1, M6 6) at the mouth of the
# way-select channel with M4 at 0.15 and M6 at 0.05, while M6 carried 26% of
# its capacity; its tree database routed globally without congestion with
# M4 at 0.10 and M6 at 0.
export IFU_GRT_ADJUSTMENT   = M2 0.55 M3 0.40 M4 0.10 M5 0.20 M6 0.0 M7 0.10
