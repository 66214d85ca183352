# ============================================================================
# clock_balance.tcl
# Register leaves and SRAM clock pins set on global routes
# ============================================================================

# On the routed tree of r12 the register arrivals at SS spread over 87 ps,
# and nearly all of it lay between leaves: within a leaf the median spread
# was 1 to 2 ps, while the leaf means of the ungated tree alone ranged over
# 62 ps. The tree stage had balanced its subtrees on placement parasitics.
# The leaves are therefore set again here, on the global routes, whose
# parasitics came within a picosecond of the routed setup in r12: a leaf
# whose earliest register lies more than the window below the latest one
# gets buffers ahead of its driver. The SRAM clock pins are then brought to
# their offset from the register mean. Every change is routed again before
# the next measurement.
source $::env(IFU_ROOT)/flow/clock_nets.tcl
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::time_scale_ps [expr {[sta::unit_scale time] / 1e-12}]

proc ifu_spread_line {leaves} {
  set all [concat {*}[dict values $leaves]]
  set low  [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  return [format "%5d registers on %4d leaves, %6.1f to %6.1f ps, spread %5.1f ps" \
    [llength $all] [dict size $leaves] $low $high [expr {$high - $low}]]
}

proc ifu_reroute_clock {} {
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set ::ifu_delay_count 0
set balance_report [open $::env(REPORTS_DIR)/ifu_clock_balance.txt w]
set window $::env(IFU_CLOCK_WINDOW_PS)
set step   $::env(IFU_CLOCK_DELAY_PS)

# ----------------------------------------------------------------------------
# Leaf loads
# ----------------------------------------------------------------------------

# The sign-off run of r12 found three clock pins of one ring-slot leaf at
# 103 ps at TT against the 60 ps limit. A leaf whose slowest clock pin is
# over IFU_CLOCK_SLEW_PS at SS on the global routes is cut in halves across
# its longer side, and the second half gets a driver of its own at its
# centre, fed from the same net as the first.
set split_leaves 0
ifu_update_timing
set slews [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of $pin]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set slew [expr {$::time_scale_ps * [get_property $pin slew_max_rise]}]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {![dict exists $slews [$net getName]] || [dict get $slews [$net getName]] < $slew} {
    dict set slews [$net getName] $slew
  }
}
global_route -start_incremental
dict for {name slew} $slews {
  if {$slew <= $::env(IFU_CLOCK_SLEW_PS)} {
    continue
  }
  set net [$block findNet $name]
  set driver [ifu_net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set halves [ifu_split_pins $loads [expr {([llength $loads] + 1) / 2}]]
  if {[llength $halves] < 2} {
    continue
  }
  set half [lindex $halves 1]
  set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
  set buffer [odb::dbInst_create $block [$driver getMaster] "ifu_leaf_split_[incr split_leaves]"]
  set half_net [odb::dbNet_create $block "ifu_leaf_split_net_$split_leaves"]
  $half_net setSigType CLOCK
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $half_net
  foreach load $half {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $half_net
  }
  puts $balance_report [format "Leaf %s: clock slew %.1f ps, %d of %d pins to a driver of their own" \
    [$driver getName] $slew [llength $half] [llength $loads]]
}
global_connect
ifu_reroute_clock
puts $balance_report "Leaves split for clock slew: $split_leaves"

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# In run r15 (first try) one tree buffer of the ungated register tree drove
# 17 leaf buffers spread over 120 um, from the die's centre to the
# load-return bank on the west edge. The wire to its farthest leaves took
# 150 ps on placement parasitics, so 14 leaves (230 registers) came 100 ps
# after the median. They set the balance's target (the arrival that 98% of
# the registers meet), which left 586 leaves early of it, and the 500 delay
# buffers ran out after one round with the spread still at 120.6 ps. A net
# that feeds clock buffers and whose wire to its latest load takes more than
# IFU_CLOCK_TRUNK_PS is cut in halves across its longer side, and the half
# whose centre lies farther from the driver gets a copy of the driver at that
# centre, fed from the driver's own input net, as for a leaf above. A second
# try with two passes cut four nets and left 16 leaves up to 20 ps after the
# target, on halves that were still long, so up to four passes run.
set split_trunks 0
for {set pass 1} {$pass <= 4} {incr pass} {
  ifu_update_timing
  set cuts {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    set buffers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set buffers 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {!$buffers || [llength $loads] < 4} {
      continue
    }
    set start [ifu_clock_arrival [get_pins "[$inst getName]/Y"]]
    if {$start eq ""} {
      continue
    }
    set wire 0.0
    foreach load $loads {
      set iterm [lindex $load 0]
      set time [ifu_clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$time ne "" && $time - $start > $wire} {
        set wire [expr {$time - $start}]
      }
    }
    if {$wire > $::env(IFU_CLOCK_TRUNK_PS)} {
      lappend cuts [list $inst $loads $wire]
    }
  }
  if {![llength $cuts]} {
    break
  }
  global_route -start_incremental
  foreach cut $cuts {
    lassign $cut driver loads wire
    set halves [ifu_split_pins $loads [expr {([llength $loads] + 1) / 2}]]
    if {[llength $halves] < 2} {
      continue
    }
    lassign [[$driver getFirstOutput] getAvgXY] - driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    set far {}
    set far_distance -1.0
    foreach half $halves {
      set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_distance} {
        set far [list $half $x $y]
        set far_distance $distance
      }
    }
    lassign $far half x y
    set buffer [odb::dbInst_create $block [$driver getMaster] "ifu_trunk_split_[incr split_trunks]"]
    set half_net [odb::dbNet_create $block "ifu_trunk_split_net_$split_trunks"]
    $half_net setSigType CLOCK
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $half_net
    foreach load $half {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $half_net
    }
    puts $balance_report [format "Trunk %s, pass %d: wire %.1f ps, %d of %d loads to a driver of their own %.1f um away" \
      [$driver getName] $pass $wire [llength $half] [llength $loads] $far_distance]
  }
  ifu_reroute_clock
}
puts $balance_report "Trunk nets split: $split_trunks"

# ----------------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------------

# The target is the arrival that all but IFU_CLOCK_LATE_SHARE of the
# registers meet before any change, so that a few late leaves do not set it,
# and it stays fixed. A leaf whose earliest register lies more than the
# window below the target gets buffers ahead of its driver, at most three a
# round and IFU_CLOCK_MAX_DELAYS in all. Where the driver also feeds tree
# buffers, its registers first move to a branch of their own. Leaves above
# the target are only counted. A trial that skipped such drivers left the
# earliest registers, on trunk nets, where they were, and the spread with
# them. A first trial took the target afresh each round and moved late
# leaves up a buffer: the moves loaded the trunk nets and slowed every
# sibling, the target chased its own delay buffers, and after 1,400 of them
# the spread was 99.5 ps against 105.6 ps before.
puts $balance_report "Register leaves of core_clk at SS on global routes, window $window ps"
set leaves [ifu_leaf_arrivals core_clk]
set all [lsort -real [concat {*}[dict values $leaves]]]
set target [lindex $all [expr {int((1.0 - $::env(IFU_CLOCK_LATE_SHARE)) * ([llength $all] - 1))}]]
for {set round 1} {$round <= $::env(IFU_CLOCK_ROUNDS)} {incr round} {
  if {$round > 1} {
    set leaves [ifu_leaf_arrivals core_clk]
  }
  set early {}
  set late {}
  dict for {leaf times} $leaves {
    set deficit [expr {$target - $window - [tcl::mathfunc::min {*}$times]}]
    if {$deficit > 0} {
      lappend early [list $leaf [expr {min(3, int(ceil($deficit / $step)))}] $deficit]
    } elseif {[tcl::mathfunc::max {*}$times] > $target + 2.0} {
      lappend late $leaf
    }
  }
  puts $balance_report [format "round %d  %s, target %.1f ps, %d leaves early, %d late" \
    $round [ifu_spread_line $leaves] $target [llength $early] [llength $late]]
  flush $balance_report
  if {![llength $early] || $::ifu_delay_count >= $::env(IFU_CLOCK_MAX_DELAYS)} {
    break
  }
  global_route -start_incremental
  # The earliest leaves first, so that a cap reached leaves the latest ones
  foreach entry [lsort -real -decreasing -index 2 $early] {
    lassign $entry leaf count
    set inst [$block findInst $leaf]
    if {$::ifu_delay_count + $count > $::env(IFU_CLOCK_MAX_DELAYS)} {
      continue
    }
    if {[ifu_drives_tree $inst]} {
      ifu_register_branch $inst ifu_leaf_branch
    } else {
      ifu_delay_ahead $inst $count ifu_leaf_delay
    }
  }
  ifu_reroute_clock
}
set leaves [ifu_leaf_arrivals core_clk]
puts $balance_report [format "final    %s, %d delay buffers" [ifu_spread_line $leaves] $::ifu_delay_count]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin has a buffer of its own (flow/cts_finish.tcl). A pin
# early of its target gets buffers ahead of that buffer, and a late one moves
# the buffer to the ungated net that predicts the arrival nearest the target.
set offset    $::env(IFU_SRAM_OFFSET_PS)
set tolerance $::env(IFU_SRAM_TOLERANCE_PS)
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
    }
  }
}

proc ifu_sram_lines {report sram_pins mean title} {
  ifu_update_timing
  puts $report ""
  puts $report [format "%s, register mean %.1f ps" $title $mean]
  puts $report [format "%-48s %9s %9s" pin pin_ps offset_ps]
  foreach iterm $sram_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [ifu_clock_arrival [get_pins $name]]
    puts $report [format "%-48s %9.1f %9.1f" $name $time [expr {$time - $mean}]]
  }
  flush $report
}

set mean [mean_clock_arrival core_clk slow]
ifu_sram_lines $balance_report $sram_pins $mean "SRAM clock pins before, target offset $offset ps"
for {set round 1} {$round <= $::env(IFU_CLOCK_ROUNDS)} {incr round} {
  set mean [mean_clock_arrival core_clk slow]
  ifu_update_timing
  set changes 0
  global_route -start_incremental
  foreach iterm $sram_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [ifu_clock_arrival [get_pins $name]]
    set error [expr {$time - $mean - $offset}]
    if {abs($error) <= $tolerance} {
      continue
    }
    set buffer [ifu_net_driver [$iterm getNet]]
    if {$buffer eq "" || ![string match ifu_sram_clock_* [$buffer getName]]} {
      continue
    }
    if {$error < 0} {
      ifu_delay_ahead $buffer [expr {min(3, int(ceil(-$error / $step)))}] ifu_sram_delay
      incr changes
      continue
    }
    set input [$buffer findITerm A]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set source_time 0.0
    set source_distance 0.0
    set candidates [ifu_source_candidates [get_name [get_property [get_clocks core_clk] sources]] $pin_x $pin_y]
    foreach candidate $candidates {
      lassign $candidate net net_time distance
      if {[$net getName] eq [[$input getNet] getName]} {
        set source_time $net_time
        set source_distance $distance
      }
    }
    set best ""
    set best_error [expr {abs($error)}]
    foreach candidate $candidates {
      lassign $candidate net net_time distance
      set predicted [expr {$error + $net_time - $source_time + 0.3 * ($distance - $source_distance)}]
      if {abs($predicted) + 0.1 * $distance < $best_error} {
        set best $net
        set best_error [expr {abs($predicted) + 0.1 * $distance}]
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr changes
    }
  }
  ifu_reroute_clock
  if {!$changes} {
    break
  }
}
set mean [mean_clock_arrival core_clk slow]
ifu_sram_lines $balance_report $sram_pins $mean "SRAM clock pins after"
puts $balance_report ""
puts $balance_report "Delay buffers in all: $::ifu_delay_count"
close $balance_report
