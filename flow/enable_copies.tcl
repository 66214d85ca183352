# ============================================================================
# enable_copies.tcl
# Copies of late gate enable logic beside the gate
# ============================================================================

# Run r24 showed clock gate enables short on the extraction of the clock
# ECO's routes, where the threshold swap could not reach them. The worst,
# the gate of the loop start and end registers, took 275 ps from the
# redirect port: the port sits on the east edge beside the gate, and its
# enable logic 116 um away, beside the redirect ready register. The
# registers behind that gate have no setup slack left on the paths that
# leave them, so a useful-skew delay cannot serve.
#
# A gate whose enable misses the setup margin gets a copy of the late part
# of its enable logic, placed at the gate: every cell whose output arrives
# within IFU_ECO_CONE_WINDOW_PS of the enable, through repair buffers, up to
# ports, input buffers, registers and earlier signals, which feed the copy
# from where they are, each through a buffer of its own at its driver. The
# copy computes the same function of the same nets. Only logic of up to IFU_ECO_CONE_CELLS cells is copied, since each
# copy adds a load to every net that feeds it: in a trial on r24 that also
# copied cones of 16 cells, the added loads took the cache tag addresses
# from -20.5 to -51.8 ps.

# Latest arrival (ps) at a pin, rise or fall, in any corner
proc ifu_late_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path ne "NULL"} {
      set arrival [expr {1e12 * [$path arrival]}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Net that carries a copy of a net's late logic, made at (x, y), or the net
# itself where the copy stops
proc ifu_cone_copy {net x y} {
  if {[dict exists $::ifu_cone_nets [$net getName]]} {
    return [dict get $::ifu_cone_nets [$net getName]]
  }
  set driver [ifu_net_driver $net]
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    return $net
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [string match input* [$driver getName]]} {
    return $net
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [ifu_cone_copy [[$driver findITerm A] getNet] $x $y]
  }
  set output  [$driver getFirstOutput]
  set arrival [ifu_late_arrival [get_pins "[$driver getName]/[[$output getMTerm] getName]"]]
  if {$arrival eq "" || $arrival < $::ifu_cone_enable - $::env(IFU_ECO_CONE_WINDOW_PS)} {
    return $net
  }

  set name  "ifu_eco_enable_[incr ::ifu_cone_total]"
  set copy  [odb::dbInst_create [ord::get_db_block] [$driver getMaster] $name]
  set copy_net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  incr ::ifu_cone_cells
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach term [$driver getITerms] {
    set term_net [$term getNet]
    if {$term_net eq "NULL" || ![$term isInputSignal] || [$term_net getSigType] ne "SIGNAL"} {
      continue
    }
    set source [ifu_cone_copy $term_net $x $y]
    if {![dict exists $::ifu_copy_nets [$source getName]]} {
      set source [ifu_cone_tap $source]
    }
    [$copy findITerm [[$term getMTerm] getName]] connect $source
    lappend ::ifu_cone_touched $source
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  dict set ::ifu_cone_nets [$net getName] $copy_net
  dict set ::ifu_copy_nets [$copy_net getName] 1
  return $copy_net
}

# Net that feeds a copy from a signal outside it: a buffer of its own at the
# signal's driver, so that the signal's own loads see one more input pin
# there and not the wire to the gate. In a first pass on r24 the copy of the
# loop gate's enable logic loaded the redirect port's input buffer directly,
# whose net grew from 18 to 51 fF, and every path from the port lost about
# 90 ps.
proc ifu_cone_tap {net} {
  if {[dict exists $::ifu_cone_taps [$net getName]]} {
    return [dict get $::ifu_cone_taps [$net getName]]
  }
  set driver [ifu_net_driver $net]
  if {$driver eq ""} {
    return $net
  }
  set name   "ifu_eco_enable_[incr ::ifu_cone_total]"
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(IFU_ECO_CONE_TAP_CELL)] $name]
  set tap    [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  lassign [[$driver getFirstOutput] getAvgXY] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  lappend ::ifu_cone_touched $net
  dict set ::ifu_cone_taps [$net getName] $tap
  return $tap
}

# Counts the cells that ifu_cone_copy would copy, and sets ifu_cone_limit
# when there are more than IFU_ECO_CONE_CELLS
proc ifu_cone_count {net} {
  if {[dict exists $::ifu_cone_nets [$net getName]]} {
    return
  }
  dict set ::ifu_cone_nets [$net getName] 1
  set driver [ifu_net_driver $net]
  if {$driver eq "" || [$net getSigType] ne "SIGNAL"} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $master] || [string match input* [$driver getName]]} {
    return
  }
  if {[regexp {^(BUF|HB)} $master]} {
    ifu_cone_count [[$driver findITerm A] getNet]
    return
  }
  set output  [$driver getFirstOutput]
  set arrival [ifu_late_arrival [get_pins "[$driver getName]/[[$output getMTerm] getName]"]]
  if {$arrival eq "" || $arrival < $::ifu_cone_enable - $::env(IFU_ECO_CONE_WINDOW_PS)} {
    return
  }
  if {[incr ::ifu_cone_cells] > $::env(IFU_ECO_CONE_CELLS)} {
    set ::ifu_cone_limit 1
    return
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      ifu_cone_count [$term getNet]
    }
  }
}

# Copies the enable logic of each gate that misses the margin, worst first,
# and returns the number of cells added
proc ifu_enable_copies {report margin} {
  set block [ord::get_db_block]
  set time_scale [expr {[sta::unit_scale time] / 1e-12}]
  set gates {}
  foreach gate [$block getInsts] {
    if {[regexp {^ICG} [[$gate getMaster] getName]]} {
      set slack [expr {$time_scale * [get_property [get_pins "[$gate getName]/ENA"] slack_max]}]
      if {$slack < $margin} {
        lappend gates [list $slack $gate]
      }
    }
  }
  set ::ifu_cone_total 0
  set ::ifu_cone_touched {}
  set ::ifu_copy_nets [dict create]
  set ::ifu_cone_taps [dict create]
  foreach entry [lsort -real -index 0 $gates] {
    lassign $entry slack gate
    set enable_pin  [get_pins "[$gate getName]/ENA"]
    set enable_term [$gate findITerm ENA]
    set enable_net  [$enable_term getNet]
    if {$enable_net eq "NULL"} {
      continue
    }
    set old_driver  [ifu_net_driver $enable_net]
    set ::ifu_cone_enable [ifu_late_arrival $enable_pin]
    set ::ifu_cone_nets [dict create]
    set ::ifu_cone_cells 0
    set ::ifu_cone_limit 0
    ifu_cone_count $enable_net
    if {$::ifu_cone_limit || $::ifu_cone_cells == 0} {
      puts $report [format "Gate %-36s enable slack %6.1f ps, enable logic over %d cells or none, left" \
        [$gate getName] $slack $::env(IFU_ECO_CONE_CELLS)]
      continue
    }
    set ::ifu_cone_nets [dict create]
    set ::ifu_cone_cells 0
    lassign [$gate getLocation] x y
    set copy_net [ifu_cone_copy $enable_net $x $y]
    $enable_term disconnect
    $enable_term connect $copy_net
    lappend ::ifu_cone_touched $enable_net
    puts $report [format "Gate %-36s enable slack %6.1f ps, %d cells of its enable logic copied beside it" \
      [$gate getName] $slack $::ifu_cone_cells]

    # A driver left without loads goes
    if {$old_driver ne "" && [llength [$enable_net getITerms]] == 1} {
      foreach term [$old_driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend ::ifu_cone_touched [$term getNet]
        }
      }
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $enable_net
      set ::ifu_cone_touched [lsearch -all -inline -not -exact $::ifu_cone_touched $enable_net]
    }
  }
  foreach net [lsort -unique $::ifu_cone_touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "Enable logic cells copied: $::ifu_cone_total"
  return $::ifu_cone_total
}
