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

# Flow only: the flow SDC counts the scan_en input delay from the core
# clock's mean arrival but bounds its crossing into ahb_clk without clock
# latency, and in run r06 setup repair spent its first passes on that path.
# Sign-off holds scan_en constant by case analysis in both modes, so none of
# its paths is timed there; it changes only between shift and capture, at
# the 10 ns shift clock. Its hold paths stay timed.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins a net of the ungated tree, leaf or trunk, chosen
# below by the arrival at the pin itself. The ungated leaves alone arrive 13
# to 25 ps after the register mean.
source $::env(IFU_ROOT)/flow/clock_nets.tcl

# A fake SRAM's clock pin is 25 fF, about fifty register clock pins, and in
# run r07 every leaf that took one arrived 30 to 54 ps late. Each pin now gets
# a BUFx12 of its own at the pin, driven from the ungated tree net whose loads
# arrive IFU_SRAM_BUFFER_PS before the register mean, so that the pin arrives
# near the mean. A net costs its arrival error plus 0.5 ps for each
# micrometre from its driver to the pin. Copies of the leaf buffers on the
# leaves' own trunks arrived 54 to 70 ps late in a trial on the r07 tree.
set db [ord::get_db]
set sram_report [open $::env(REPORTS_DIR)/ifu_sram_clocks.txt w]
puts $sram_report [format "%-44s %-5s %-36s %9s %9s %9s" instance pin source mean_ps source_ps dist_um]
set sram_count 0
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
  dict set sram_clock_of "$inst_name/$pin_name" $clock

  set best ""
  set best_cost 1e9
  foreach candidate [ifu_source_candidates $port_name $pin_x $pin_y] {
    lassign $candidate net source_time distance
    set cost [expr {abs($source_time + $::env(IFU_SRAM_BUFFER_PS) - $mean_time) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_time $source_time
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No net of the ungated $clock tree found for $inst_name/$pin_name."
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] "ifu_sram_clock_$sram_count"]
  set net [odb::dbNet_create $block "ifu_sram_clock_net_$sram_count"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set sram_buffer_of "$inst_name/$pin_name" [list $buffer $best_time $best_distance]
  incr sram_count
  puts $sram_report [format "%-44s %-5s %-36s %9.1f %9.1f %9.1f" $inst_name $pin_name \
    [$best getName] $mean_time $best_time $best_distance]
}
global_connect

# Clock cells that cluster get room on their rows before they are placed
# legally, which spreads their supply current (flow/clock_spacing.tcl).
source $::env(IFU_ROOT)/flow/clock_spacing.tcl
ifu_space_clock_cells
detailed_placement
estimate_parasitics -placement

proc ifu_sram_offsets {report title clock_of} {
  ifu_update_timing
  puts $report ""
  puts $report $title
  puts $report [format "%-44s %-5s %9s %9s" instance pin pin_ps offset_ps]
  foreach entry $::ifu_sram_clocks {
    lassign $entry inst_name pin_name port_name
    set pin_time [ifu_clock_arrival [get_pins "$inst_name/$pin_name"]]
    set mean_time [mean_clock_arrival [dict get $clock_of "$inst_name/$pin_name"] slow]
    puts $report [format "%-44s %-5s %9.1f %9.1f" $inst_name $pin_name $pin_time [expr {$pin_time - $mean_time}]]
    utl::info FLW 973 [format "%s/%s: pin at %.1f ps against mean %.1f ps" $inst_name $pin_name $pin_time $mean_time]
  }
}
ifu_sram_offsets $sram_report "First choice" $sram_clock_of

# On the r09b tree the first choice left the pins from -11.9 to +30.6 ps off
# the mean (-20.8 to +19.9 ps with 25 um clusters), since the buffer and its input wire do not take the same time at
# every pin. The source is chosen again with the delay measured at each pin,
# plus 0.3 ps for each micrometre that the new source's driver lies farther
# from the pin, and a cost of 0.1 ps a micrometre.
ifu_update_timing
foreach entry $::ifu_sram_clocks {
  lassign $entry inst_name pin_name port_name
  lassign [dict get $sram_buffer_of "$inst_name/$pin_name"] buffer
  set pin_time [ifu_clock_arrival [get_pins "$inst_name/$pin_name"]]
  set mean_time [mean_clock_arrival [dict get $sram_clock_of "$inst_name/$pin_name"] slow]
  dict set first_source_of "$inst_name/$pin_name" \
    [list [[$buffer findITerm A] getNet] [expr {abs($pin_time - $mean_time)}] $pin_time]
}
foreach entry $::ifu_sram_clocks {
  lassign $entry inst_name pin_name port_name
  lassign [dict get $sram_buffer_of "$inst_name/$pin_name"] buffer first_time first_distance
  lassign [dict get $first_source_of "$inst_name/$pin_name"] - - pin_time
  set delay [expr {$pin_time - $first_time}]
  set mean_time [mean_clock_arrival [dict get $sram_clock_of "$inst_name/$pin_name"] slow]
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach candidate [ifu_source_candidates $port_name $pin_x $pin_y] {
    lassign $candidate net source_time distance
    set predicted [expr {$source_time + $delay + 0.3 * ($distance - $first_distance)}]
    set cost [expr {abs($predicted - $mean_time) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set input [$buffer findITerm A]
  if {$best ne "" && [$best getName] ne [[$input getNet] getName]} {
    $input disconnect
    $input connect $best
    puts $sram_report [format "%s/%s: source changed to %s" $inst_name $pin_name [$best getName]]
  }
}
estimate_parasitics -placement
ifu_sram_offsets $sram_report "Second choice" $sram_clock_of

# The buffers share source nets, so one change moves the others' arrival:
# in a trial on the r09b placement with 25 um clusters, three pins that all
# took one new source went from about +17 to about -22 ps. A pin that the
# second choice left farther from the mean goes back to its first source;
# in that trial the pins then lay from -13.3 to +2.6 ps off the mean.
set reverted 0
foreach entry $::ifu_sram_clocks {
  lassign $entry inst_name pin_name port_name
  lassign [dict get $sram_buffer_of "$inst_name/$pin_name"] buffer
  lassign [dict get $first_source_of "$inst_name/$pin_name"] first_net first_offset
  set pin_time [ifu_clock_arrival [get_pins "$inst_name/$pin_name"]]
  set mean_time [mean_clock_arrival [dict get $sram_clock_of "$inst_name/$pin_name"] slow]
  set input [$buffer findITerm A]
  if {abs($pin_time - $mean_time) > $first_offset && [[$input getNet] getName] ne [$first_net getName]} {
    $input disconnect
    $input connect $first_net
    puts $sram_report [format "%s/%s: back to %s" $inst_name $pin_name [$first_net getName]]
    incr reverted
  }
}
if {$reverted} {
  estimate_parasitics -placement
  ifu_sram_offsets $sram_report "Kept choice" $sram_clock_of
}
close $sram_report

# ----------------------------------------------------------------------------
# Scan chains in clock order
# ----------------------------------------------------------------------------

# Chains stitched by placement alone joined flops whose clocks differ by up to
# 130 ps, and hold repair on the shift paths ran out of buffers at 11,801
# (RSZ-0060). Each chain keeps its flops and is stitched again in bins of
# clock arrival, bins in falling order, so that a hop launches at most one
# bin earlier than it captures. The chain starts in the bin nearest below its
# clock's mean, which the scan_in budget counts from, and no chain ends on a
# synchronizer's first stage.
source $::env(IFU_ROOT)/flow/units.tcl
source $::env(IFU_ROOT)/flow/scan_nets.tcl
set module_paths [ifu_module_paths $::env(RESULTS_DIR)/1_2_yosys.v]
set sync_paths {}
foreach module {ifu_sync ifu_reset_sync} {
  if {[dict exists $module_paths $module]} {
    lappend sync_paths {*}[dict get $module_paths $module]
  }
}

# The placement's chain report is read and left as it is, so that the stage
# can run again on the same placement.
set chains [dict create]
set file [open $::env(REPORTS_DIR)/ifu_scan_chains.txt r]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    dict lappend chains $chain [$block findInst $name]
  } elseif {[regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain port]} {
    dict set chain_ports $chain $port
  }
}
close $file

set report [open $::env(REPORTS_DIR)/ifu_scan_chains_cts.txt w]
puts $report [format "%-5s %-9s %6s  %-44s %s" chain clock length first last]
set orders [dict create]
dict for {chain members} $chains {
  set port [dict get $chain_ports $chain]
  set clock [expr {$port eq "clk" ? "core_clk" : "ahb_clk"}]
  set mean_time [mean_clock_arrival $clock slow]

  # Source of the first stage and load of the last
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set last_net [[[lindex $members end] findITerm QN] getNet]

  # The scan output's own path: walked back from the port through buffers
  # whose output net feeds nothing else than the next step towards the port.
  # Only that part moves to the new last register. A buffer whose net also
  # feeds logic stays with the old last register, whose functional loads
  # must not follow the scan output (review, item Q7: moving every buffer
  # that reached the port took five functional loads with it in run r13).
  # tail_iterm is the input of the first buffer of the own path, or empty
  # when the port itself is the only part that can move.
  set port_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$port_bterm eq "NULL" || [$port_bterm getNet] eq "NULL"} {
    utl::error FLW 976 "Chain $chain: scan_out\[$chain\] has no net."
  }
  set tail_iterm ""
  set own_path 1
  set reached 0
  set net [$port_bterm getNet]
  for {set level 0} {$level < 16} {incr level} {
    if {[$net getName] eq [$last_net getName]} {
      set reached 1
      break
    }
    set next_inst [expr {$tail_iterm eq "" ? "" : [$tail_iterm getInst]}]
    set others [expr {[llength [$net getBTerms]] - ($net eq [$port_bterm getNet] ? 1 : 0)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $next_inst} {
        incr others
      }
    }
    if {$others > 0} {
      set own_path 0
    }
    set driver [ifu_net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {$own_path} {
      set tail_iterm [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} {
    utl::error FLW 976 "Chain $chain: no path from [[lindex $members end] getName] to scan_out."
  }

  # Order by clock arrival in bins of IFU_SCAN_BIN_PS, latest bin first, and
  # within a bin by nearest neighbour from the flop before. Ordering by
  # clock net alone (run r08b) made hops of about 165 um between leaves of
  # alike arrival at opposite ends of the chain's region; a bin bounds the
  # clock difference of a hop that captures later than it launches.
  set bin_width [expr {double($::env(IFU_SCAN_BIN_PS))}]
  set entries {}
  foreach inst $members {
    set time [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend entries [list $time $x $y $inst]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
  set bins [dict create]
  foreach entry $entries {
    dict lappend bins [expr {int(floor(($latest - [lindex $entry 0]) / $bin_width))}] $entry
  }
  set ranked {}
  foreach index [lsort -integer [dict keys $bins]] {
    set times [lmap entry [dict get $bins $index] {lindex $entry 0}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [dict get $bins $index]]
  }
  set start 0
  while {$start < [llength $ranked] - 1 && [lindex $ranked $start 0] > $mean_time} {
    incr start
  }
  lassign [[lindex $members 0] getLocation] px py
  set order {}
  foreach entry [concat [lrange $ranked $start end] [lrange $ranked 0 [expr {$start - 1}]]] {
    set pool [lindex $entry 1]
    while {[llength $pool]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach candidate $pool {
        set distance [expr {abs([lindex $candidate 1] - $px) + abs([lindex $candidate 2] - $py)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set chosen [lindex $pool $best]
      set pool [lreplace $pool $best $best]
      lappend order [lindex $chosen 3]
      set px [lindex $chosen 1]
      set py [lindex $chosen 2]
    }
  }
  set end [llength $order]
  while {$end > 0 && [ifu_under [[lindex $order [expr {$end - 1}]] getName] $sync_paths]} {
    incr end -1
  }
  set tail [lindex $order [expr {$end - 1}]]
  set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]

  # Stitching
  set old_nets {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [ifu_scan_output_net $inst]
  }
  if {$tail_iterm ne ""} {
    $tail_iterm disconnect
    $tail_iterm connect $previous
  } else {
    $port_bterm disconnect
    $port_bterm connect $previous
  }
  foreach net [lsort -unique $old_nets] {
    ifu_scan_prune $net
  }
  dict set orders $chain $order
  puts $report [format "%-5d %-9s %6d  %-44s %s" $chain $port [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report ""
puts $report "Every SDFH stage shifts its inverted QN, so scan_out shows the bit that entered"
puts $report "scan_in inverted once per flop of the chain."
puts $report ""
dict for {chain order} $orders {
  set position 0
  foreach inst $order {
    puts $report [format "%d %5d %s" $chain $position [$inst getName]]
    incr position
  }
}
close $report
utl::info FLW 977 "Stitched [dict size $orders] scan chains again in clock order."

estimate_parasitics -placement

# The scan hops of the new order are buffered for slew and capacitance at the
# start of global routing (flow/grt_setup.tcl): repair_design in this
# process, right after the chains were stitched again, stopped on signal 11
# in the timing network.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup at the slow corner, then hold at the fast one. Setup repair takes the
# worst 5% of failing endpoints, as at placement, for at most 300 iterations
# (-max_passes did not bound it): after the tree of e47d729 it held -89 ps
# from iteration 300 to iteration 1,000.
repair_timing_helper -setup -max_iterations 300

# Hold repair on e47d729 found 7,256 endpoints, held one scan input at
# -107 ps through 4,600 passes while it buffered the others, and would have
# stopped the stage at the buffer limit (RSZ-0060). The stage keeps what the
# repair reached, with at most 10% more cells, and sign-off judges the rest.
#
# Hold is repaired with a margin of IFU_CTS_HOLD_MARGIN in place of the
# placement's 20 ps: in run r06, 4,052 of 5,837 hold buffers went to scan
# inputs, whose hold slack at FF on the placement was 20.3 ps at the median
# of 401 with ideal clocks, so the 20 ps margin buffered nearly every
# shift hop. The delay cells (HB*), which the platform bars with its *xp*
# pattern, are freed for this repair: one gives the delay of several buffers.
set ::env(HOLD_SLACK_MARGIN) $::env(IFU_CTS_HOLD_MARGIN)

# Endpoints below the hold margin by class, before the repair: in run r11
# the repair took 2,892 buffers against 526 in r10, and the stage's log did
# not say where they went.
source $::env(IFU_ROOT)/flow/hold_classes.tcl
ifu_hold_classes $::env(REPORTS_DIR)/ifu_hold_classes_cts.txt $::env(IFU_CTS_HOLD_MARGIN) "after the tree"

unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  utl::warn FLW 978 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
