# ============================================================================
# repair_timing.tcl
# Setup repair at the slow corner after placement
# ============================================================================

# The stock placement stage only buffers for slew and load. Setup is repaired
# here on the placed netlist, with both corners loaded, so the slow corner
# binds. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

report_tns -digits 1
report_wns -digits 1
