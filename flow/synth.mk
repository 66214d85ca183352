# ============================================================================
# synth.mk
# Synthesis settings of the IFU
# ============================================================================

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
