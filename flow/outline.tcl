# ============================================================================
# outline.tcl
# Core outline from the synthesized cell area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Every DFFHQN becomes an SDFH of the same drive after floorplan, so the plan's
# utilization is counted on the scan netlist.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set unit_area  [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set area [master_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit (top)
  }
  dict incr unit_cells $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width on the 0.216 um grid (four sites, and M5 tracks every 4.5), height in
# whole row pairs, so rails pair up and the macro grid lines up with rows.
set site_grid 0.216
set row_grid  0.54
set margin    $::env(IFU_CORE_MARGIN)

set utilization $::env(IFU_UTILIZATION)
set aspect      $::env(IFU_ASPECT)
set core_target [expr {$macro_area + $cell_area / $utilization}]

if {$::env(IFU_CORE_WIDTH) ne "" && $::env(IFU_CORE_HEIGHT) ne ""} {
  set core_width  $::env(IFU_CORE_WIDTH)
  set core_height $::env(IFU_CORE_HEIGHT)
  set outline_source pinned
} else {
  set core_width  [expr {sqrt($core_target / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set outline_source computed
}
set core_width  [expr {round($core_width / $site_grid) * $site_grid}]
set core_height [expr {round($core_height / $row_grid) * $row_grid}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core_area  [expr {$core_width * $core_height}]
set plan_util  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set total_util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/ifu_outline.rpt w]
puts $report "Outline ($outline_source)"
puts $report [format "  %-34s %10d" "flops swapped for scan" $flop_count]
puts $report [format "  %-34s %10.1f um2" "standard cells, scan netlist" $cell_area]
puts $report [format "  %-34s %10.1f um2" "macros" $macro_area]
puts $report [format "  %-34s %10.1f um2" "core target at [expr {100 * $utilization}]%" $core_target]
puts $report [format "  %-34s %10.3f x %.3f um" "core (east-west x north-south)" $core_width $core_height]
puts $report [format "  %-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "  %-34s %10.1f %%" "utilization, cells / (core - macros)" $plan_util]
puts $report [format "  %-34s %10.1f %%" "utilization, (cells + macros) / core" $total_util]
puts $report ""
puts $report "Standard cells by unit"
puts $report [format "  %-20s %8s %10s %7s" unit cells "area um2" share]
foreach unit [lsort [dict keys $unit_area]] {
  set area [dict get $unit_area $unit]
  puts $report [format "  %-20s %8d %10.1f %6.1f%%" $unit [dict get $unit_cells $unit] $area \
    [expr {100.0 * $area / $cell_area}]]
}
close $report

puts "Core [format %.3f $core_width] x [format %.3f $core_height] um, \
  utilization [format %.1f $plan_util]% of the free area, [format %.1f $total_util]% with macros"
