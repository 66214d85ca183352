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
# Stages
# ----------------------------------------------------------------------------

# Each stage keeps its settings in a file of its own, so that a change reruns
# that stage and the later ones only.
include $(IFU_ROOT)/flow/synth.mk
include $(IFU_ROOT)/flow/floorplan.mk
include $(IFU_ROOT)/flow/place.mk
include $(IFU_ROOT)/flow/cts.mk
include $(IFU_ROOT)/flow/route.mk
include $(IFU_ROOT)/flow/final.mk
