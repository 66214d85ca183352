# ============================================================================
# floorplan.tcl
# Macro and pin placement in the floorplan step
# ============================================================================

source $::env(IFU_ROOT)/flow/macro_place.tcl
source $::env(IFU_ROOT)/flow/pins.tcl
