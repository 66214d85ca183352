# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of the IFU
# ============================================================================

IFU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export IFU_ROOT

export DESIGN_NAME     = ifu
export DESIGN_NICKNAME = ifu
export PLATFORM        = asap7

IFU_RTL       ?= $(IFU_ROOT)/rtl/ifu_pkg.sv $(filter-out %/ifu_pkg.sv,$(sort $(wildcard $(IFU_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(IFU_RTL)
export SDC_FILE      = $(IFU_ROOT)/constraints/ifu_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

IFU_MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(IFU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(IFU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(IFU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS   = 16384
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111

export IFU_CLOCK_GATE_CELL      = ICGx2_ASAP7_75t_L
export IFU_CLOCK_GATE_MIN_FLOPS = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Plan utilization: standard cells of the scan netlist over the core less the
# macros. Pin IFU_CORE_WIDTH and IFU_CORE_HEIGHT (um) to freeze the outline.
export IFU_UTILIZATION  = 0.48
export IFU_ASPECT       = 1.6
export IFU_CORE_WIDTH  ?=
export IFU_CORE_HEIGHT ?=
export IFU_CORE_MARGIN  = 1.08

# Macros and pins are placed by script in the floorplan step. Placing the pins
# there also makes the flow skip its own pin placer.
export PRE_FLOORPLAN_TCL   = $(IFU_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL       = $(IFU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(IFU_ROOT)/flow/scan_replace.tcl
export PDN_TCL             = $(IFU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(IFU_ROOT)/flow/bumps.tcl

export IFU_WAY_CHANNEL    = 10.0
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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(IFU_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(IFU_ROOT)/flow/repair_timing.tcl
export PRE_DETAIL_PLACE_TCL  = $(IFU_ROOT)/flow/legalize_setup.tcl
export POST_DETAIL_PLACE_TCL = $(IFU_ROOT)/flow/place_reports.tcl

# Repair at placement chases the worst path and the worst 5% of failing
# endpoints. The rest waits for the clock tree, to keep the run near 20 min.
export PLACE_DENSITY       = 0.62
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 20
export TNS_END_PERCENT     = 5
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(IFU_ROOT)/flow/layer_rc.tcl
