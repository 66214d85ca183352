# ============================================================================
# floorplan.mk
# Floorplan settings of the IFU
# ============================================================================

# Plan utilization: standard cells of the scan netlist over the core less the
# macros. The core is pinned at the outline that this rule gave for the
# frozen RTL (7,436 um2 of cells, 9,562 um2 of macros); empty values size it
# from the rule again.
export IFU_UTILIZATION  = 0.48
export IFU_ASPECT       = 1.6
export IFU_CORE_WIDTH  ?= 125.064
export IFU_CORE_HEIGHT ?= 200.340
export IFU_CORE_MARGIN  = 1.08

# Macros and pins are placed by script in the floorplan step. Placing the pins
# there also makes the flow skip its own pin placer.
export PRE_FLOORPLAN_TCL   = $(IFU_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL       = $(IFU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(IFU_ROOT)/flow/scan_replace.tcl
export PDN_TCL             = $(IFU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(IFU_ROOT)/flow/bumps.tcl

export IFU_WAY_CHANNEL     = 10.0
export IFU_COUNTER_CHANNEL = 6.0
export IFU_CAPPED_DENSITY = 0.52
export MACRO_PLACE_HALO   = 1.0 1.0
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Setup is repaired after placement, where wires are known. The flow's own
# repair at floorplan cycled for minutes without gain, so only ABC buffers
# are removed there.
export REMOVE_ABC_BUFFERS = 1
