# ============================================================================
# grt_setup.tcl
# Global routing capacity per layer
# ============================================================================

# The platform holds back 25% of every layer. On the tree database of run
# r06 that left 1,337 overflows at the way-select channel, nearly all on M4
# and M6 over the way-1 macro, while the upper layers stayed nearly empty.
# Lowering M2 and M3 to 20% and 15% with the upper layers near zero cleared
# it, but detailed routing of run r08 then left 34,600 violations after its
# first pass, mostly M2 end-of-line and shorts under the cell pins. The
# reserve therefore stays high on M2 and M3 and low on M4 to M7: on the r08
# tree database this moved a third of the M2 demand and a fifth of the M3
# demand upward, for 4% more wire, without overflow.
foreach {layer adjustment} $::env(IFU_GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
