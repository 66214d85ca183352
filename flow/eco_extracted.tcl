# ============================================================================
# eco_extracted.tcl
# Slew, setup and hold ECO on the extraction of the clock ECO's routes
# ============================================================================

# The clock and hold ECO (flow/eco.tcl) works on the extraction of the routes
# before it, so the nets that it changes keep their old parasitics there and
# the cells that it adds have none. Its slew repair cannot see a net that its
# restored chain-end loads lengthened: on run r14 sign-off found
# u_load_return/load_slew18405/A at 325 ps against 320 ps at SS, on the net
# of the old end of chain 0. This stage starts from the extraction of the
# clock ECO's own routes, repairs slew and capacitance, then setup, then
# hold, and reroutes only what it changed.
#
# Gates whose enable misses the margin get a copy of their late enable logic
# beside them (flow/enable_copies.tcl). Setup is then repaired by threshold
# voltage only (flow/vt_swap.tcl).
# Sizing on this extraction moved the worst setup slack from -20.0 to
# -19.2 ps in a trial on r14, and the repair after it then stopped (RSZ-0074)
# on a resized cell's net that the incremental global route could not
# rebuild. A threshold twin changes no footprint, pin or wire. On r16 the
# clock ECO met +10.2 ps in its own session and its extraction read -8.4 ps
# at three endpoints: two of the read position loop, whose launching leaf is
# 39 ps later than its capturing leaf, and a fetch address gate behind the
# redirect port. A trial of the swap on that extraction moved 66 cells to
# SLVT in one round (launching and capturing registers of the loop, its
# aligner gates, the redirect path and the gate itself) and the worst setup
# slack to +10.7 ps, with hold unchanged at +5.7 ps.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IFU_ROOT)/flow/eco_route.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(IFU_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/ifu_eco_extracted.txt w]
proc ifu_eco_figures {report title} {
  puts $report [format "%-36s setup %7.1f ps, TNS %8.1f ns, hold %6.1f ps" $title \
    [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min]]
  flush $report
}
ifu_eco_figures $report "Routed after the clock ECO"

remove_fillers
set old_cells [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
if {[catch {repair_design -slew_margin $::env(IFU_ECO_SLEW_MARGIN) -cap_margin $::env(IFU_ECO_SLEW_MARGIN) -verbose} message]} {
  utl::warn FLW 996 "Slew repair stopped: $message"
  puts $report "Slew repair stopped: $message"
}
puts $report "Cells added by the slew repair: [expr {[llength [$block getInsts]] - $cells_before}]"
ifu_eco_figures $report "After slew repair"

# ----------------------------------------------------------------------------
# SRAM clock sources (flow/sram_clocks.tcl)
# ----------------------------------------------------------------------------

# The clock ECO set the SRAM clock pins on the parasitics from before its
# changes, which its new cells and nets lack. They are set again here on the
# extraction of its routes: a move changes no cell, only the net that feeds
# an SRAM's own clock buffer.
source $::env(IFU_ROOT)/flow/clock_nets.tcl
source $::env(IFU_ROOT)/flow/sram_clocks.tcl
set sram_changes [ifu_sram_clocks $report ifu_sram_ext]
puts $report "SRAM clock changes: $sram_changes"
if {$sram_changes} {
  source $::env(IFU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
ifu_eco_figures $report "After the SRAM clock sources"

# ----------------------------------------------------------------------------
# Gate enable logic (flow/enable_copies.tcl)
# ----------------------------------------------------------------------------

source $::env(IFU_ROOT)/flow/enable_copies.tcl
if {[ifu_enable_copies $report $::env(IFU_ECO_SETUP_MARGIN)]} {
  global_connect
  source $::env(IFU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
ifu_eco_figures $report "After the enable logic copies"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The swap runs before the hold repair, which then covers any hold slack
# that the faster cells take.
source $::env(IFU_ROOT)/flow/vt_swap.tcl
ifu_vt_swap $::env(IFU_ECO_SETUP_MARGIN) 6 $report
ifu_eco_figures $report "After threshold swap"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold is repaired again on this extraction, to the margin of the tree
# stage, since the slew repair's buffers add delay on both sides of a path.
source $::env(IFU_ROOT)/flow/hold_classes.tcl
ifu_hold_classes $::env(REPORTS_DIR)/ifu_hold_classes_eco_extracted.txt $::env(IFU_CTS_HOLD_MARGIN) \
  "on the extraction of the clock ECO's routes"
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(IFU_CTS_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 995 "Hold repair stopped: $message"
  puts $report "Hold repair stopped: $message"
}
puts $report "Cells added by the hold repair: [expr {[llength [$block getInsts]] - $cells_before}]"
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $report "Cells resized or swapped to their threshold twin: $resized"
ifu_eco_figures $report "After hold repair"

# ----------------------------------------------------------------------------
# Legalization and routing (flow/eco_route.tcl)
# ----------------------------------------------------------------------------

# A threshold twin keeps its cell's footprint, so a swapped cell counts as
# routed and stays where it is; a resized cell is legalized again with the
# new ones.
proc ifu_footprint {master} {
  regsub {_ASAP7_75t_S?[LR]$} $master ""
}
ifu_eco_route $report $old_cells $old_masters ifu_footprint eco_extracted
