# ============================================================================
# cts_finish.tcl
# SRAM clock hookup, constraints with the tree, and repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(IFU_FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the net of the ungated tree, leaf or trunk, whose
# loads arrive closest to its clock's register mean, among nets within reach.
# The ungated leaves alone arrive 13 to 25 ps after that mean.
proc ifu_ungated_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {[llength $loads]} {
      set times {}
      foreach load $loads {
        lappend times [get_property [get_pins $load] arrival_max_rise]
      }
      dict set found [$net getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $found
}

set reach 60.0
foreach entry $::ifu_sram_clocks {
  lassign $entry inst_name pin_name port_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set clock ""
  foreach candidate [all_clocks] {
    if {$port_name in [get_full_name [get_property $candidate sources]]} {
      set clock [get_name $candidate]
    }
  }
  if {$clock eq ""} {
    utl::error FLW 974 "$inst_name/$pin_name: no clock on port $port_name."
  }
  set mean_time [mean_clock_arrival $clock slow]

  set best ""
  set best_cost 1e9
  dict for {name leaf_time} [ifu_ungated_nets $port_name] {
    set net [$block findNet $name]
    set distance 1e9
    foreach leaf_iterm [$net getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        lassign [$leaf_iterm getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      }
    }
    set cost [expr {abs($leaf_time - $mean_time) + ($distance > $reach ? $distance : 0)}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_time $leaf_time
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No net of the ungated $clock tree found for $inst_name/$pin_name."
  }
  $iterm connect [$block findNet $best]
  utl::info FLW 973 [format "%s/%s on %s: loads at %.1f ps against mean %.1f ps, %.1f um away" \
    $inst_name $pin_name $best $best_time $mean_time $best_distance]
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, every failing endpoint.
set ::env(TNS_END_PERCENT) 100
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
