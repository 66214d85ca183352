# ============================================================================
# grt_setup.tcl
# Global routing capacity per layer
# ============================================================================

# The platform takes 25% of every layer's capacity away. On the tree
# database of run r06 that left 1,337 overflows after three extra iterations,
# all but 135 horizontal, in the 10 um west of the way-1 low data macro and
# over it (M6 790, M4 396), where both ways' data leave the way-select channel
# for the east; the block as a whole used 47% of the derated capacity. The
# lower layers keep most of the reserve for pin access, and the upper
# horizontal layers, which the macros leave free and the whole block uses to
# 13 to 18%, give theirs up. With these values the same database routed
# without overflow in 12 extra iterations.
foreach {layer adjustment} $::env(IFU_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
