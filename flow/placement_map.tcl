# ============================================================================
# placement_map.tcl
# Density and congestion pictures of the placed design
# ============================================================================

# The pictures are written as PNG from Tcl alone (zlib is built in), because
# the installed OpenROAD cannot save images without a display.

global density macro demand supply_open supply_macro

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr {round(1.08 * $dbu)}]

set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows    [expr {int(ceil(double([$die yMax]) / $bin))}]

proc bin_range {low high size count} {
  set first [expr {max(0, int(floor(double($low) / $size)))}]
  set last  [expr {min($count - 1, int(floor(double($high - 1) / $size)))}]
  return [list $first $last]
}

# ----------------------------------------------------------------------------
# Cell density and macros
# ----------------------------------------------------------------------------

array set density {}
array set macro {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [bin_range [$box xMin] [$box xMax] $bin $columns] column0 column1
  lassign [bin_range [$box yMin] [$box yMax] $bin $rows] row0 row1
  set is_macro [[$inst getMaster] isBlock]
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set row $row0} {$row <= $row1} {incr row} {
      if {$is_macro} {
        set macro($column,$row) 1
        continue
      }
      set overlap_x [expr {min([$box xMax], ($column + 1) * $bin) - max([$box xMin], $column * $bin)}]
      set overlap_y [expr {min([$box yMax], ($row + 1) * $bin) - max([$box yMin], $row * $bin)}]
      set share [expr {double($overlap_x) * $overlap_y / ($bin * $bin)}]
      set density($column,$row) [expr {[info exists density($column,$row)] ? $density($column,$row) + $share : $share}]
    }
  }
}

# ----------------------------------------------------------------------------
# Wire demand (RUDY)
# ----------------------------------------------------------------------------

# Each net of under 50 pins spreads (w + h) of wire evenly over its bounding
# box. The supply is the signal tracks of M2 to M7 per um2, halved for vias
# and blockage, and M5 to M7 only over macros.
set supply_open  [expr {0.5 * (1 / 0.0386 + 1 / 0.036 + 1 / 0.048 + 1 / 0.048 + 1 / 0.064 + 1 / 0.064)}]
set supply_macro [expr {0.5 * (1 / 0.048 + 1 / 0.064 + 1 / 0.064)}]
array set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set terms [concat [$net getITerms] [$net getBTerms]]
  if {[llength $terms] < 2 || [llength $terms] >= 50} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [expr {max([tcl::mathfunc::max {*}$xs], $lx + $bin)}]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [expr {max([tcl::mathfunc::max {*}$ys], $ly + $bin)}]
  set width  [expr {double($ux - $lx) / $dbu}]
  set height [expr {double($uy - $ly) / $dbu}]
  set per_area [expr {($width + $height) / ($width * $height)}]
  lassign [bin_range $lx $ux $bin $columns] column0 column1
  lassign [bin_range $ly $uy $bin $rows] row0 row1
  for {set column $column0} {$column <= $column1} {incr column} {
    for {set row $row0} {$row <= $row1} {incr row} {
      set demand($column,$row) [expr {[info exists demand($column,$row)] ? $demand($column,$row) + $per_area : $per_area}]
    }
  }
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# White at 0, yellow at half, red at 1 and above; macros grey. Wire demand
# is drawn at half scale, so yellow is demand equal to supply.
proc colour {value} {
  set value [expr {max(0.0, min(1.0, $value))}]
  if {$value < 0.5} {
    return [list 255 255 [expr {int(255 * (1 - 2 * $value))}]]
  }
  return [list 255 [expr {int(255 * (2 - 2 * $value))}] 0]
}

proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}

proc write_png {path columns rows scale pixel} {
  set width  [expr {$columns * $scale}]
  set height [expr {$rows * $scale}]
  set raw ""
  for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    append raw [binary format c 0]
    for {set x 0} {$x < $width} {incr x} {
      append raw [binary format c3 [$pixel [expr {$x / $scale}] [expr {$y / $scale}]]]
    }
  }
  set file [open $path wb]
  puts -nonewline $file [binary format H* 89504e470d0a1a0a]
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

proc density_pixel {column row} {
  if {[info exists ::macro($column,$row)]} {
    return {128 128 128}
  }
  return [colour [expr {[info exists ::density($column,$row)] ? $::density($column,$row) : 0.0}]]
}

proc congestion_pixel {column row} {
  set supply [expr {[info exists ::macro($column,$row)] ? $::supply_macro : $::supply_open}]
  set value [expr {[info exists ::demand($column,$row)] ? $::demand($column,$row) / $supply : 0.0}]
  if {[info exists ::macro($column,$row)] && $value < 0.05} {
    return {128 128 128}
  }
  return [colour [expr {$value / 2.0}]]
}

set folder $::env(REPORTS_DIR)
write_png $folder/ifu_density.png $columns $rows 4 density_pixel
write_png $folder/ifu_congestion.png $columns $rows 4 congestion_pixel

set over 0
set peak 0.0
foreach key [array names demand] {
  set supply [expr {[info exists macro($key)] ? $supply_macro : $supply_open}]
  set ratio [expr {$demand($key) / $supply}]
  set peak [expr {max($peak, $ratio)}]
  if {$ratio > 1.0} {
    incr over
  }
}
utl::info FLW 951 [format "Wire demand over supply: peak %.2f, %d of %d bins above 1." $peak $over [expr {$columns * $rows}]]
