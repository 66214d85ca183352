# ============================================================================
# ifu_shift.sdc
# Scan shift mode constraints of the IFU
# ============================================================================

set core_period       10000
set ahb_period        10000
set port_budget       shift
set scan_mode_state   1
set scan_enable_state 1

source constraints/ifu_common.sdc
