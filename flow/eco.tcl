# ============================================================================
# eco.tcl
# Clock and hold ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IFU_ROOT)/flow/eco_route.tcl
load_design 6_final.odb 6_final.sdc
source $::env(IFU_ROOT)/flow/clock_nets.tcl
source $::env(IFU_ROOT)/flow/useful_skew.tcl

# The platform's stage scripts bar the flow's dont-use cells, but this
# session is the project's own: without the list, the slew repair of r13 used
# a weak hold cell (HB1xp67) as a repeater and left two pins over the limit.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(IFU_FLOW_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/ifu_eco.txt w]
proc ifu_eco_figures {report title} {
  puts $report [format "%-36s setup %7.1f ps, TNS %8.1f ns, hold %6.1f ps" $title \
    [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [sta::worst_slack -min]]
  flush $report
}
ifu_eco_figures $report "Routed, extracted"

# ----------------------------------------------------------------------------
# SRAM clock sources
# ----------------------------------------------------------------------------

# The SRAM clock pins were set at global route (flow/clock_balance.tcl).
# Here they are measured again on the extracted parasitics, and a pin more
# than IFU_ECO_SRAM_PS from its offset to the register mean takes the net of
# the ungated tree that brings it nearest, counting its own buffer's routed
# delay and 0.5 ps for each micrometre from the net's driver. Arrivals are
# midway between early and late at SS, as the port budgets take the mean.
set sram_moves {}
set tree_nets [dict create]
ifu_update_timing
foreach inst [$block getInsts] {
  if {![regexp {^ifu_sram_clock_\d+$} [$inst getName]]} {
    continue
  }
  set input  [$inst findITerm A]
  set output [[$inst findITerm Y] getNet]
  set pin ""
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$pin eq ""} {
    continue
  }
  set port_name ""
  dict for {port clock} {clk core_clk ahb_hclk ahb_clk} {
    if {![dict exists $tree_nets $port]} {
      dict set tree_nets $port [ifu_ungated_nets $port]
    }
    if {[dict exists [dict get $tree_nets $port] [[$input getNet] getName]]} {
      set port_name $port
      set clock_name $clock
    }
  }
  if {$port_name eq ""} {
    continue
  }
  set mean_time [expr {[mean_clock_arrival $clock_name slow] + $::env(IFU_SRAM_OFFSET_PS)}]
  set pin_time  [ifu_clock_arrival [get_pins $pin]]
  set own_delay [expr {$pin_time - [ifu_clock_arrival [get_pins "[$inst getName]/A"]]}]
  set offset    [expr {$pin_time - $mean_time}]
  puts $report [format "%-44s %7.1f ps from its target, own buffer %5.1f ps" $pin $offset $own_delay]
  if {abs($offset) <= $::env(IFU_ECO_SRAM_PS)} {
    continue
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set best ""
  set best_cost [expr {abs($offset)}]
  dict for {name source_time} [dict get $tree_nets $port_name] {
    set net [$block findNet $name]
    set driver [ifu_net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu)}]
    set cost [expr {abs($source_time + $own_delay - $mean_time) + 0.5 * $distance}]
    if {$cost < $best_cost - 5.0} {
      set best $net
      set best_cost $cost
    }
  }
  puts $report [format "%-44s %s" $pin [expr {$best eq "" ? "kept" : "to [$best getName]"}]]
  if {$best ne ""} {
    lappend sram_moves [list $input [$input getNet] $best]
  }
}
flush $report

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The repair runs on the extracted parasitics. An estimate of the global
# routes on top of them stopped it with EST-0104, and no extraction runs in
# this process: it rewrites the wires, and detailed routing then fails on
# them (DRT-0206).
remove_fillers
set old_cells [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock changes
# ----------------------------------------------------------------------------

# The nets that a clock pin leaves or joins lose their wires, so that no
# routed stub is left on a pin of another net.
set touched {}

# Register leaves
# The clock balance at global route left 53.1 ps of register spread at SS in
# r13, and the routed tree read 67.2 ps. A leaf whose earliest register lies
# more than IFU_ECO_CLOCK_WINDOW_PS below the latest register gets delay
# buffers ahead of its driver, or its registers a branch of their own where
# the driver also feeds tree buffers, as at global route.
# The useful-skew groups (flow/useful_skew.tcl) are balanced here with the
# other leaves, and get their delays after them. A trial that left their
# leaves out moved the packet register's group 15 ps less than its delay
# cells, as its early leaves kept the arrivals they had before.
set ::ifu_delay_count 0
set skew_groups {}
foreach {pattern delay} $::ifu_useful_skew {
  foreach gate [ifu_useful_skew_gates $pattern] {
    lappend skew_groups [list $gate $delay]
  }
}
set leaves [ifu_leaf_arrivals core_clk]
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
set leaf_moves 0
dict for {leaf times} $leaves {
  set deficit [expr {$latest - $::env(IFU_ECO_CLOCK_WINDOW_PS) - [tcl::mathfunc::min {*}$times]}]
  if {$deficit <= 0} {
    continue
  }
  set inst  [$block findInst $leaf]
  set input NULL
  if {$inst ne "NULL"} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts $report "Leaf $leaf: no clock input found, left as it is"
    continue
  }
  set input_net [$input getNet]
  if {[catch {
    if {[ifu_drives_tree $inst]} {
      set output_net [[$inst getFirstOutput] getNet]
      ifu_register_branch $inst ifu_eco_branch
      lappend touched $output_net
    } else {
      ifu_delay_ahead $inst [expr {min(2, int(ceil($deficit / $::env(IFU_CLOCK_DELAY_PS))))}] ifu_eco_delay
      lappend touched $input_net
    }
  } message]} {
    puts $report "Leaf $leaf: not changed, $message"
    puts $report $::errorInfo
    continue
  }
  incr leaf_moves
  puts $report [format "Leaf %-40s earliest %.1f ps, %.1f ps below the window" $leaf \
    [tcl::mathfunc::min {*}$times] $deficit]
}
puts $report [format "Latest register %.1f ps; leaves delayed %d with %d cells" $latest $leaf_moves $::ifu_delay_count]

# Useful-skew groups
# Each group's gate gets its delay ahead of its clock pin, so that the
# enable check and the registers behind the gate move together.
foreach group $skew_groups {
  lassign $group gate delay
  set input_net [[$gate findITerm CLK] getNet]
  set count [expr {max(1, int(round(double($delay) / $::env(IFU_CLOCK_DELAY_PS))))}]
  set before [ifu_clock_arrival [get_pins [$gate getName]/CLK]]
  ifu_delay_ahead $gate $count ifu_eco_skew
  lappend touched $input_net
  puts $report [format "Useful-skew gate %-36s %d delay cells (%d ps planned), clock pin at %.1f ps before" \
    [$gate getName] $count $delay $before]
}
global_connect

# Scan chain ends
# The tree stage moves only the scan output's own path (its buffers that feed
# nothing else) to each chain's new last register, so the ECO leaves the
# chain ends as they are. Up to run r15 it moved loads back to the old last
# registers, and in r15 that took five functional loads of the new last
# registers with it (review, item S4). The report lists each port's path.
for {set chain 0} {[set bterm [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set steps {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [ifu_net_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend steps [$driver getName]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  puts $report "Chain $chain: scan_out from [join [lreverse $steps] { -> }]"
}
foreach move $sram_moves {
  lassign $move input old_net new_net
  lappend touched $old_net $new_net
  $input disconnect
  $input connect $new_net
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "Nets unrouted for the clock changes: [llength [lsort -unique $touched]]"

# The port budgets count from the register that lies nearest the mean
# arrival (at_mean_arrival), chosen when the constraints are read. The clock
# changes move registers, and the one chosen before them had moved 31 ps
# later in a trial on r13, which shifted every port path by as much. The
# constraints are read again to choose afresh, as sign-off does, and the
# parasitics after them, since a load that the constraints set is timed
# wrongly until the parasitics are read again.
source $::env(IFU_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
ifu_eco_figures $report "After the clock changes"

# Capture leaves of setup misses
# A setup miss that ends at a register whose leaf is early gets time from a
# delay ahead of the leaf, where the leaf's registers have slack to spare on
# the paths that leave them. The leaf stays at or before the latest register
# of the leaf pass above, so the register skew does not grow, and the delay
# counts IFU_ECO_LEAF_SETUP_PS of margin on either side, the gap between this
# session's setup and the extraction of its routes in a trial on r13
# (+10.2 ps here, -20.0 ps there). Gate enables and the useful-skew groups
# are left to the steps above and the setup repair.
set leaf_needs [dict create]
set gate_subtrees [dict create]
foreach group $skew_groups {
  set queue [list [[[lindex $group 0] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        dict set gate_subtrees [[$iterm getInst] getName] 1
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set margin $::env(IFU_ECO_LEAF_SETUP_PS)
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1 \
                -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[catch {get_property $pin lib_pin_name} pin_name] || $pin_name ne "D"} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of $pin]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [ifu_net_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]] || [dict exists $gate_subtrees [$leaf getName]]
      || [ifu_drives_tree $leaf]} {
    continue
  }
  set need [expr {$margin - [get_property $path slack]}]
  if {![dict exists $leaf_needs [$leaf getName]] || [dict get $leaf_needs [$leaf getName]] < $need} {
    dict set leaf_needs [$leaf getName] $need
  }
}
set setup_leaves 0
dict for {name need} $leaf_needs {
  set leaf [$block findInst $name]
  set latest_here 0.0
  set out_slack 1e9
  set output [$leaf getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      continue
    }
    set arrival [ifu_clock_arrival [get_pins [$load getName]/CLK]]
    if {$arrival eq ""} {
      set latest_here 1e9
      continue
    }
    set latest_here [expr {max($latest_here, $arrival)}]
    foreach output {Q QN} {
      set found [get_pins -quiet [$load getName]/$output]
      if {[llength $found]} {
        set slack [get_property $found slack_max]
        if {$slack ne "INF" && $slack < $out_slack} {
          set out_slack $slack
        }
      }
    }
  }
  set room  [expr {min($latest - $latest_here, $out_slack - $margin)}]
  set count [expr {min(int(ceil($need / $::env(IFU_CLOCK_DELAY_PS))), int(floor($room / $::env(IFU_CLOCK_DELAY_PS))), 2)}]
  if {$count < 1} {
    puts $report [format "Setup leaf %-40s needs %.1f ps, room %.1f ps: left as it is" $name $need $room]
    continue
  }
  set input_net [[$leaf findITerm A] getNet]
  ifu_delay_ahead $leaf $count ifu_eco_setup
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  incr setup_leaves
  puts $report [format "Setup leaf %-40s needs %.1f ps, room %.1f ps: %d delay cells" $name $need $room $count]
}
puts $report "Setup leaves delayed: $setup_leaves"
if {$setup_leaves} {
  source $::env(IFU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
ifu_eco_figures $report "After the setup leaves"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The sign-off run of r12 found pins over the slew limit at SS, TT and FF
# that every stage's estimate had passed. Slew and capacitance are repaired
# on the extracted parasitics of both corners, with a margin.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(IFU_ECO_SLEW_MARGIN) -cap_margin $::env(IFU_ECO_SLEW_MARGIN) -verbose
puts $report "Cells added by the slew repair: [expr {[llength [$block getInsts]] - $cells_before}]"
ifu_eco_figures $report "After slew repair"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The last setup misses of r13 were a few gate enables from the redirect
# port and a few data paths of 1 to 12 ps. Sizing alone left four of them
# 11 to 18 ps short in a trial, on nets of 18 and 19 loads, so buffering is
# allowed too. New buffers have no extracted parasitics in this session, as
# the hold cells, which the margin covers. Gate cloning and buffer removal
# are left out.
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -setup -setup_margin $::env(IFU_ECO_SETUP_MARGIN) -skip_gate_cloning \
               -skip_buffer_removal -verbose} message]} {
  utl::warn FLW 993 "Setup repair stopped: $message"
}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $old_masters [$inst getName]] && [dict get $old_masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $report "Cells resized by the setup repair: $resized, cells added: [expr {[llength [$block getInsts]] - $cells_before}]"
ifu_eco_figures $report "After setup repair"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

source $::env(IFU_ROOT)/flow/hold_classes.tcl
ifu_hold_classes $::env(REPORTS_DIR)/ifu_hold_classes_eco.txt $::env(IFU_ECO_HOLD_MARGIN) "on the routed database"

# The delay cells are freed as in the clock tree stage. With a 10 ps margin
# on r10 the repair stopped at the buffer limit (RSZ-0060); what it reached
# is kept, and sign-off judges the rest.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set cells_before [llength [$block getInsts]]
if {[catch {repair_timing -hold -hold_margin $::env(IFU_ECO_HOLD_MARGIN) -max_buffer_percent 4 -verbose} message]} {
  utl::warn FLW 992 "Hold repair stopped: $message"
}
puts $report "Cells added by the hold repair: [expr {[llength [$block getInsts]] - $cells_before}]"
ifu_eco_figures $report "After hold repair"

# ----------------------------------------------------------------------------
# Legalization and routing (flow/eco_route.tcl)
# ----------------------------------------------------------------------------

# A resized cell is legalized again with the new ones; every other routed
# cell stays where it is.
proc ifu_master {master} {
  return $master
}
ifu_eco_route $report $old_cells $old_masters ifu_master eco
