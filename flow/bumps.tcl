# ============================================================================
# bumps.tcl
# Bump feed points on the M9 straps for IR
# ============================================================================

# Bumps stand on a 50 um grid centred on the die with VDD at the centre, the
# rails alternating in a checkerboard. Each bump is a 20 um square pad, given
# to sign-off as points at most 2 um apart on every M9 strap of its rail that
# crosses the pad.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set bump_pitch 50.0
set pad_size   20.0
set point_step 2.0

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# ----------------------------------------------------------------------------
# M9 straps by rail
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
        [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
set reach_x [expr {int(floor(($centre_x + $pad_size / 2) / $bump_pitch))}]
set reach_y [expr {int(floor(($centre_y + $pad_size / 2) / $bump_pitch))}]
for {set column -$reach_x} {$column <= $reach_x} {incr column} {
  for {set row -$reach_y} {$row <= $reach_y} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$centre_x + $column * $bump_pitch}]
    set bump_y [expr {$centre_y + $row * $bump_pitch}]
    if {$bump_x < 0 || $bump_x > $die_width || $bump_y < 0 || $bump_y > $die_height} {
      continue
    }
    set pad_lx [expr {$bump_x - $pad_size / 2}]
    set pad_ux [expr {$bump_x + $pad_size / 2}]
    set pad_ly [expr {$bump_y - $pad_size / 2}]
    set pad_uy [expr {$bump_y + $pad_size / 2}]
    set used 0
    foreach strap [dict get $straps $net] {
      lassign $strap lx ly ux uy
      set x [expr {($lx + $ux) / 2}]
      if {$x < $pad_lx || $x > $pad_ux} {
        continue
      }
      set from [expr {max($ly, $pad_ly)}]
      set to   [expr {min($uy, $pad_uy)}]
      if {$to <= $from} {
        continue
      }
      set steps [expr {int(ceil(($to - $from) / $point_step))}]
      for {set step 0} {$step <= $steps} {incr step} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$from + $step * ($to - $from) / $steps}]]
      }
      set used 1
    }
    dict incr bumps $net $used
  }
}

set file [open $::env(REPORTS_DIR)/ifu_power_sources.toml w]
puts $file "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps, 50 um pitch, VDD at the die centre"
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
  puts $file "$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
}
close $file

utl::info FLW 941 "Bumps: [dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points."
