# ============================================================================
# eco.tcl
# Clock and hold ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(IFU_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Each net's pins and their places, to find the nets that the ECO touches
proc ifu_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [ifu_net_signatures $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# A fake SRAM's clock pin is 25 fF, so the leaf that carries it arrives late.
# Each SRAM clock pin gets a buffer of its own, driven by the trunk net that
# drives its leaf, so that it arrives with the other leaves.
set sram_report [open $::env(REPORTS_DIR)/ifu_eco_sram_clocks.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set leaf [$iterm getNet]
    set driver NULL
    foreach leaf_iterm [$leaf getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set driver [$leaf_iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      utl::error FLW 990 "[$inst getName]/[[$iterm getMTerm] getName]: leaf net [$leaf getName] has no buffer driver."
    }
    set trunk [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] "ifu_sram_clock_$count"]
    set net [odb::dbNet_create $block "ifu_sram_clock_net_$count"]
    $net setSigType CLOCK
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts $sram_report [format "%-44s %-5s from %-36s via %s" [$inst getName] \
      [[$iterm getMTerm] getName] [$trunk getName] [$buffer getName]]
    incr count
  }
}
close $sram_report
global_connect

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold at FF on the routed parasitics; the new nets have none. The delay
# cells are freed as in the clock tree stage.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(IFU_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose

# ----------------------------------------------------------------------------
# Legalisation and routing
# ----------------------------------------------------------------------------

# Cells that were there before stay where they are.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {[string match "ifu_sram_clock_*" $name] || [string match "hold*" $name]} {
      lappend new_cells $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set after [ifu_net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 991 "ECO: [llength $new_cells] new cells, $count SRAM clock buffers, $changed nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
