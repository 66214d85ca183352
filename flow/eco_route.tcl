# ============================================================================
# eco_route.tcl
# Legalization and routing of an ECO on the routed database
# ============================================================================

# Shared by the clock and hold ECO (flow/eco.tcl) and the ECO on its
# extraction (flow/eco_extracted.tcl). The caller has started an incremental
# global route, made its edits and recorded each routed cell's placement
# status and master beforehand.
#
#   report       the stage's report channel, closed here once routed
#   old_cells    dict: cell name -> placement status before the edits
#   old_masters  dict: cell name -> master before the edits
#   footprint    procedure that maps a master to the key under which an
#                edited cell still counts as routed where it stands
#   stage        name stem of the stage's congestion, marker and maze files
#
# Routed cells are locked while the new and the changed ones are legalized,
# then take their status back. On a routed database the router always
# rebuilds pin access and sweeps the whole die, so its own schedule costs
# about half a full route. One sweep and then passes over the markers alone
# took a third of a full route, with no violation left, on test designs of
# 10,000 to 19,000 cells.
proc ifu_eco_route {report old_cells old_masters footprint stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && ![$inst isFixed]
        && [$footprint [dict get $old_masters $name]] eq [$footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      $inst setPlacementStatus [dict get $old_cells [$inst getName]]
    }
  }
  check_placement -verbose

  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the ECO did not touch, beside a cell that it placed. The stage
  # is then run again, and the nets of the pins that a failed run named in
  # ${stage}_strip_pins.txt lose their wires, so that they are routed anew.
  set strip_file $::env(RESULTS_DIR)/${stage}_strip_pins.txt
  if {[file exists $strip_file]} {
    set channel [open $strip_file]
    foreach pin_name [split [string trim [read $channel]] "\n"] {
      set split_at [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
      if {$inst eq "NULL"} {
        puts $report "No instance for the pin $pin_name, left"
        continue
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts $report "Wires removed from [$net getName] for $pin_name"
      }
    }
    close $channel
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/6_${stage}_drc.rpt -output_maze $::env(RESULTS_DIR)/${stage}_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  foreach offset {-1 -2 -3 -4 -5 -6 0 -1 -2 -3 -4 -5 -6} {
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr 7 $offset 8 8 32 16 0.95 0 false
  }
  drt::step_end
  puts $report "Routing violations left: [drt::detailed_route_num_drvs]"
  close $report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
