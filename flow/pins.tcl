# ============================================================================
# pins.tcl
# Pin sides and bus order by interface
# ============================================================================

source $::env(IFU_ROOT)/flow/units.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

# Each edge lists its interfaces in order. Within an interface the buses are
# taken by name and each bus from bit 0 upward, so no bus is split.
set sides [dict create \
  north {load_return_in_*} \
  south {load_return_out_*} \
  east  {redirect_* resolve_* clk rst_n dispatch_*} \
  west  {ahb_* scan_* axi_*}]

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
          lappend bits [list $base $index $name]
        } else {
          lappend bits [list $name 0 $name]
        }
      }
    }
    foreach bit [lsort -index 0 [lsort -integer -index 1 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Edge spans
# ----------------------------------------------------------------------------

# AXI, AHB and scan pins enter the mid band between the low and high data
# macros. The load-return bus enters and leaves over the cache columns (west
# of the tags), where M5 and M7 are free over the macros.
set die [$block getDieArea]
set die_ux [um_of [$die xMax]]
set die_uy [um_of [$die yMax]]

set lo_uy 0.0
set hi_ly $die_uy
foreach inst [ifu_macros_of $block fakeram_256x128] {
  set box [$inst getBBox]
  if {[ifu_half_of $inst] eq "lo"} {
    set lo_uy [expr {max($lo_uy, [um_of [$box yMax]])}]
  } else {
    set hi_ly [expr {min($hi_ly, [um_of [$box yMin]])}]
  }
}
set cache_ux 0.0
foreach inst [ifu_macros_of $block fakeram7_256x32] {
  set cache_ux [expr {max($cache_ux, [um_of [[$inst getBBox] xMax]])}]
}

# Start and end along the edge (um), kept 1 um clear of the corners.
set spans [dict create \
  north [list 1.0 $cache_ux] \
  south [list 1.0 $cache_ux] \
  east  [list 1.0 [expr {$die_uy - 1.0}]] \
  west  [list [expr {$lo_uy + 0.5}] [expr {$hi_ly - 0.5}]]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Pins are spread evenly over the span on the first layer. Where that would
# put them closer than two tracks, they alternate with the layer above, and
# on the west edge of a short mid band they may sit on adjacent tracks.
set layers [dict create north {M5 M7} south {M5 M7} east {M4 M6} west {M4 M6}]

proc track_origin {layer along_x} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$along_x} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [um_of $origin] [um_of $step]]
}

set order_file [open $::env(REPORTS_DIR)/ifu_pin_order.txt w]
puts $order_file [format "%-6s %5s  %-32s %-5s %10s %10s" edge index pin layer x_um y_um]

dict for {side patterns} $sides {
  set names [ports_in_order $patterns]
  if {![llength $names]} {
    utl::error FLW 921 "No ports for the $side edge ($patterns)."
  }
  lassign [dict get $spans $side] start end
  set along_x [expr {$side in {north south}}]
  set pitch [expr {($end - $start) / [llength $names]}]

  lassign [dict get $layers $side] low_layer high_layer
  lassign [track_origin $low_layer $along_x] - low_step
  lassign [track_origin $high_layer $along_x] - high_step
  set alternate [expr {$pitch < 2 * $low_step}]
  if {$alternate && 2 * $pitch < $high_step} {
    utl::error FLW 923 "[llength $names] pins do not fit on the $side edge."
  }
  set index 0
  foreach name $names {
    set layer [expr {$alternate && $index % 2 ? $high_layer : $low_layer}]
    lassign [track_origin $layer $along_x] origin step
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set position [expr {$origin + round(($position - $origin) / $step) * $step}]
    set width [um_of [[$tech findLayer $layer] getWidth]]
    switch $side {
      north { set location [list $position $die_uy]; set size [list $width 0.3] }
      south { set location [list $position 0.0];     set size [list $width 0.3] }
      east  { set location [list $die_ux $position]; set size [list 0.3 $width] }
      west  { set location [list 0.0 $position];     set size [list 0.3 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    puts $order_file [format "%-6s %5d  %-32s %-5s %10.3f %10.3f" $side $index $name $layer {*}$location]
    incr index
  }
  utl::info FLW 922 "[llength $names] pins on the $side edge from $start to $end um, pitch [format %.3f $pitch] um."
}
close $order_file
