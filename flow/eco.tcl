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
# nothing else) to each chain's new last register, which it picks from the
# clock bin just above the mean. The useful-skew delays above move the
# registers of their groups later by as much, and a chain's last register
# drives a scan_out port, whose registers sign-off holds within 5% of the
# period (55.5 ps) of the register mean. A chain that ends in a group
# therefore gets a new last register, and one that starts in a group, whose
# first register captures from scan_in, a new first register. Of the
# chain's registers outside the groups and outside the synchronizers, with a
# clock arrival within IFU_ECO_CHAIN_END_PS of the mean, the one nearest the
# old register and the port's path leaves its place, whose neighbours join,
# and goes between the port's path and the old register. The chain keeps
# its registers and its length, so it shifts as the tree stage's report
# states, and the order after the ECO is written to ifu_scan_chains_eco.txt.
set ::ifu_group_gates [dict create]
foreach group $skew_groups {
  dict set ::ifu_group_gates [[lindex $group 0] getName] 1
}
proc ifu_in_skew_group {inst} {
  set gate [ifu_clock_gate_of $inst]
  return [expr {$gate ne "" && [dict exists $::ifu_group_gates [$gate getName]]}]
}
# Register ahead of a register in its chain, through buffers and hold cells,
# or empty at the chain's scan_in port
proc ifu_scan_previous {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq "NULL"} {
      error "the scan input of [$inst getName] has no net"
    }
    set driver [ifu_net_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return ""
      }
      error "net [$net getName] ahead of [$inst getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "the scan path ahead of [$inst getName] passes $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "the scan path ahead of [$inst getName] is longer than 64 cells"
}
# A buffer or hold cell left without a load goes, with its net
proc ifu_scan_unload {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL" && [$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  ifu_scan_unload $input
}

source $::env(IFU_ROOT)/flow/units.tcl
source $::env(IFU_ROOT)/flow/scan_nets.tcl
set module_paths [ifu_module_paths $::env(RESULTS_DIR)/1_2_yosys.v]
set sync_paths {}
foreach module {ifu_sync ifu_reset_sync} {
  if {[dict exists $module_paths $module]} {
    lappend sync_paths {*}[dict get $module_paths $module]
  }
}
if {![llength $sync_paths]} {
  utl::error FLW 974 "No synchronizer found in $::env(RESULTS_DIR)/1_2_yosys.v."
}
set chain_ports [dict create]
set file [open $::env(REPORTS_DIR)/ifu_scan_chains_cts.txt r]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain port]} {
    dict set chain_ports $chain $port
  }
}
close $file
ifu_update_timing
set chain_orders [dict create]
set chain_moves 0
for {set chain 0} {[set bterm [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  if {![dict exists $chain_ports $chain]} {
    utl::error FLW 974 "Chain $chain is not in the tree stage's chain report."
  }
  set clock_name [expr {[dict get $chain_ports $chain] eq "clk" ? "core_clk" : "ahb_clk"}]

  # The port's own path, walked back as the tree stage walks it: x_pin is the
  # input of the first buffer that feeds nothing but the path, or the port.
  set steps {}
  set x_pin ""
  set next_inst ""
  set own_path 1
  set last ""
  set net [$bterm getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set others [expr {[llength [$net getBTerms]] - ($net eq [$bterm getNet] ? 1 : 0)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $next_inst} {
        incr others
      }
    }
    set driver [ifu_net_driver $net]
    if {$driver eq ""} {
      break
    }
    lappend steps [$driver getName]
    if {[regexp {^SDF} [[$driver getMaster] getName]]} {
      set last $driver
      break
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {$others > 0} {
      set own_path 0
    }
    if {$own_path} {
      set x_pin [$driver findITerm A]
      set next_inst $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  puts $report "Chain $chain: scan_out from [join [lreverse $steps] { -> }]"
  if {$last eq ""} {
    utl::error FLW 974 "Chain $chain: no scan register found behind scan_out\[$chain\]."
  }

  # The chain's order, walked back from its last register
  set order [list $last]
  while {[set previous [ifu_scan_previous [lindex $order 0]]] ne ""} {
    set order [linsert $order 0 $previous]
    if {[llength $order] > 100000} {
      utl::error FLW 974 "Chain $chain does not reach its scan_in port."
    }
  }

  # A chain that starts or ends in a group takes a register from elsewhere
  # in it to its start or end.
  set mean_time [mean_clock_arrival $clock_name slow]
  foreach side {first last} {
    set edge [expr {$side eq "first" ? [lindex $order 0] : [lindex $order end]}]
    if {![ifu_in_skew_group $edge]} {
      continue
    }
    # The port's path: the scan_in net into the first register, or the
    # scan_out port's own path behind the last
    if {$side eq "first"} {
      set port_net [[$edge findITerm SI] getNet]
      set driver [ifu_net_driver $port_net]
      if {$driver ne ""} {
        lassign [[$driver getFirstOutput] getAvgXY] found port_x port_y
      } else {
        set box [[lindex [$port_net getBTerms] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } elseif {$x_pin eq ""} {
      set port_net [$bterm getNet]
      set box [$bterm getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set port_net [$x_pin getNet]
      lassign [$x_pin getAvgXY] found port_x port_y
    }
    lassign [$edge getLocation] edge_x edge_y
    set best ""
    set best_distance Inf
    set position -1
    foreach inst $order {
      incr position
      if {$position == 0 || $position == [llength $order] - 1 || [ifu_in_skew_group $inst]
          || [ifu_under [$inst getName] $sync_paths]} {
        continue
      }
      set arrival [ifu_clock_arrival [get_pins [$inst getName]/CLK]]
      if {$arrival eq "" || abs($arrival - $mean_time) > $::env(IFU_ECO_CHAIN_END_PS)} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $edge_x) + abs($inst_y - $edge_y) + abs($inst_x - $port_x) + abs($inst_y - $port_y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_position $position
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      utl::error FLW 974 "Chain $chain: its $side register is in a useful-skew group and no register can take its place."
    }

    # The register's neighbours join, and the register takes its place
    # between the port's path and the old first or last register.
    set next [lindex $order [expr {$best_position + 1}]]
    set into_best [[$best findITerm SI] getNet]
    set into_next [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $into_best
    set best_output [ifu_scan_output_net $best]
    if {$side eq "first"} {
      [$best findITerm SI] disconnect
      [$best findITerm SI] connect $port_net
      [$edge findITerm SI] disconnect
      [$edge findITerm SI] connect $best_output
      set order [concat [list $best] [lreplace $order $best_position $best_position]]
    } else {
      [$best findITerm SI] disconnect
      [$best findITerm SI] connect $port_net
      if {$x_pin eq ""} {
        $bterm disconnect
        $bterm connect $best_output
      } else {
        $x_pin disconnect
        $x_pin connect $best_output
      }
      set order [concat [lreplace $order $best_position $best_position] [list $best]]
    }
    lappend touched $into_best $port_net $best_output
    # What fed only the register's old successor goes, and the net that led
    # there loses its wire if it stays.
    if {[$into_next getWire] ne "NULL"} {
      odb::dbWire_destroy [$into_next getWire]
    }
    ifu_scan_unload $into_next
    incr chain_moves
    puts $report [format "Chain %d: %s register %s is in a useful-skew group; %s (position %d of %d) takes its place, %.1f ps from the mean, %.1f um from it and the port's path" \
      $chain $side [$edge getName] [$best getName] $best_position [llength $order] [expr {$best_arrival - $mean_time}] \
      [expr {$best_distance / double($dbu)}]]
  }
  dict set chain_orders $chain $order
}
puts $report "Chain registers moved to a chain's start or end: $chain_moves"
set file [open $::env(REPORTS_DIR)/ifu_scan_chains_eco.txt w]
puts $file [format "%-5s %-9s %6s  %-44s %s" chain clock length first last]
dict for {chain order} $chain_orders {
  puts $file [format "%-5d %-9s %6d  %-44s %s" $chain [dict get $chain_ports $chain] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $file ""
puts $file "Every SDFH stage shifts its inverted QN, so scan_out shows the bit that entered"
puts $file "scan_in inverted once per flop of the chain."
puts $file ""
dict for {chain order} $chain_orders {
  set position 0
  foreach inst $order {
    puts $file [format "%d %5d %s" $chain $position [$inst getName]]
    incr position
  }
}
close $file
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

# ----------------------------------------------------------------------------
# SRAM clock sources (flow/sram_clocks.tcl)
# ----------------------------------------------------------------------------

# The pins are set after the leaf balance, since it raises the register mean
# that their window counts from. The pins' own nets keep their extracted
# parasitics here and the registers' new delay cells have none, so the stage
# on this ECO's extraction sets them once more.
source $::env(IFU_ROOT)/flow/sram_clocks.tcl
set sram_changes [ifu_sram_clocks $report ifu_sram_eco]
puts $report "SRAM clock changes: $sram_changes"
if {$sram_changes} {
  source $::env(IFU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
ifu_eco_figures $report "After the SRAM clock sources"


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
