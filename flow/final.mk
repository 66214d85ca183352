# ============================================================================
# final.mk
# Final stage settings of the IFU
# ============================================================================

# Sign-off judges the drop with the bumps as sources. The flow's own analysis
# feeds every top strap and is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(IFU_ROOT)/flow/layer_rc.tcl
