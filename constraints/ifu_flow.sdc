# ============================================================================
# ifu_flow.sdc
# Merged functional and shift constraints for implementation
# ============================================================================

# Functional clocks and budgets with scan_en left free, so that repair sees
# the shift paths as well. Sign-off fixes scan_en by mode.
set core_period       1111
set ahb_period        2500
set port_budget       func
set scan_mode_state   0
set scan_enable_state ""

source constraints/ifu_common.sdc
