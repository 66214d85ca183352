# ============================================================================
# eco_hold.tcl
# Setup and hold ECO on the extraction of the last ECO's routes
# ============================================================================

# The stage on the extraction (flow/eco_extracted.tcl) moves SRAM clock pins
# by new delay cells and repairs hold in the same session, where the new
# nets have no parasitics yet. In run r23 it met +5.0 ps at FF there, and
# sign-off read -4.3 ps at the inputs of the cache tag SRAM whose clock it
# had delayed by two cells. This stage repairs hold alone on the extraction
# of those routes, to the same margin, and reroutes only what it added.
#
# The tree also left one register of a leaf 53 um from the leaf's buffer,
# with 63.3 ps of clock slew at TT against sign-off's 60 ps. Registers whose
# clock slew is over IFU_ECO_CLOCK_SLEW_PS at SS are first moved to a copy of
# their leaf's driver, placed at their centre and fed from the driver's own
# inputs. A buffer after the leaf instead made them about 35 ps later than
# the rest, which broke port skew at sign-off (run r23b).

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

set report [open $::env(REPORTS_DIR)/ifu_eco_hold.txt w]
proc ifu_eco_figures {report title} {
  puts $report [format "%-36s setup %7.1f ps, TNS %8.1f ns, hold %6.1f ps" $title \
    [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min]]
  flush $report
}
ifu_eco_figures $report "Routed after the extracted stage"

remove_fillers
set old_cells [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------

set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set slow_sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set slew [expr {$time_scale * [get_property [get_pins [$inst getName]/CLK] slew_max_rise]}]
  if {$slew > $::env(IFU_ECO_CLOCK_SLEW_PS)} {
    dict lappend slow_sinks [[$clock_pin getNet] getName] $clock_pin
    puts $report [format "Clock slew %-44s %5.1f ps on %s" [$inst getName] $slew [[$clock_pin getNet] getName]]
  }
}

set slew_buffers 0
dict for {net_name pins} $slow_sinks {
  set leaf   [$block findNet $net_name]
  set driver ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 995 "Clock net $net_name has no driving instance"
  }

  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set name  "ifu_clock_slew_[incr slew_buffers]"
  set copy  [odb::dbInst_create $block [$driver getMaster] $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $copy setLocation [expr {int($x / [llength $pins])}] [expr {int($y / [llength $pins])}]
  $copy setPlacementStatus PLACED
  foreach term [$driver getITerms] {
    set term_net [$term getNet]
    if {$term_net eq "NULL" || [$term isOutputSignal]} {
      continue
    }
    [$copy findITerm [[$term getMTerm] getName]] connect $term_net
  }
  foreach term [$copy getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts $report [format "Copy %s of %s (%s) for %d registers" $name [$driver getName] \
    [[$driver getMaster] getName] [llength $pins]]
}
puts $report "Clock buffers added for slew: $slew_buffers"
if {$slew_buffers} {
  source $::env(IFU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
ifu_eco_figures $report "After the clock slew buffers"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The extracted stage's swap still gained a picosecond a round at its limit
# of six in run r24 (-10.7 ps). The swap runs once more here, on the
# extraction of its routes.
source $::env(IFU_ROOT)/flow/vt_swap.tcl
ifu_vt_swap $::env(IFU_ECO_SETUP_MARGIN) 12 $report
ifu_eco_figures $report "After threshold swap"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

source $::env(IFU_ROOT)/flow/hold_classes.tcl
ifu_hold_classes $::env(REPORTS_DIR)/ifu_hold_classes_eco_hold.txt $::env(IFU_CTS_HOLD_MARGIN) \
  "on the extraction of the extracted stage's routes"
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(IFU_CTS_HOLD_MARGIN) -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 994 "Hold repair stopped: $message"
  puts $report "Hold repair stopped: $message"
}
puts $report "Cells added by the hold repair: [expr {[llength [$block getInsts]] - $cells_before}]"
ifu_eco_figures $report "After hold repair"

# ----------------------------------------------------------------------------
# Legalization and routing (flow/eco_route.tcl)
# ----------------------------------------------------------------------------

proc ifu_footprint {master} {
  regsub {_ASAP7_75t_S?[LR]$} $master ""
}
ifu_eco_route $report $old_cells $old_masters ifu_footprint eco_hold
