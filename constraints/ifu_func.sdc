# ============================================================================
# ifu_func.sdc
# Functional mode constraints of the IFU
# ============================================================================

set core_period       1111
set ahb_period        2500
set port_budget       func
set scan_mode_state   0
set scan_enable_state 0

source constraints/ifu_common.sdc
