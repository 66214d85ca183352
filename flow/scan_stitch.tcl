# ============================================================================
# scan_stitch.tcl
# Scan chains by clock and placement
# ============================================================================

source $::env(IFU_ROOT)/flow/units.tcl

global sync_paths

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 6 take the core_clk flops, chain 7 the ahb_clk flops.
set chain_clocks [dict create clk {0 1 2 3 4 5 6} ahb_hclk {7}]

# ----------------------------------------------------------------------------
# Clock root of each scan flop
# ----------------------------------------------------------------------------

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Synchronizer flops may sit inside a chain but never at its end, where
# the scan output would load a first stage.
set sync_paths {}
set module_paths [ifu_module_paths $::env(RESULTS_DIR)/1_2_yosys.v]
foreach module {ifu_sync ifu_reset_sync} {
  if {[dict exists $module_paths $module]} {
    lappend sync_paths {*}[dict get $module_paths $module]
  }
}

proc is_sync {name} {
  return [ifu_under $name $::sync_paths]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $port]} {
    utl::error FLW 931 "[$inst getName] is clocked from '$port', not from clk or ahb_hclk."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of one clock are cut into vertical stripes of equal count, one a
# chain, and each stripe is walked from south to north.
set chains [dict create]
dict for {port chain_ids} $chain_clocks {
  if {![dict exists $flops $port]} {
    utl::error FLW 932 "No scan flops on $port."
  }
  set members [lsort -integer -index 0 [dict get $flops $port]]
  set count [llength $members]
  set chain_count [llength $chain_ids]
  for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $count / $chain_count}]
    set last  [expr {($index + 1) * $count / $chain_count - 1}]
    set stripe [lsort -integer -index 1 [lrange $members $first $last]]
    set order [lmap member $stripe {lindex $member 2}]
    set end [llength $order]
    while {$end > 0 && [is_sync [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end -1
    }
    if {$end == 0} {
      utl::error FLW 933 "Chain [lindex $chain_ids $index] holds only synchronizer flops."
    }
    set tail [lindex $order [expr {$end - 1}]]
    set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]
    dict set chains [lindex $chain_ids $index] [list $port $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

source $::env(IFU_ROOT)/flow/scan_nets.tcl

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 934 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set buffered {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend buffered [$output getNet]
        }
      }
    }
  }
  foreach output $buffered {
    ifu_scan_prune $output
  }
  return $net
}

proc reconnect_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  ifu_scan_prune $old
  $bterm connect $net
}

set report [open $::env(REPORTS_DIR)/ifu_scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %-44s %s" chain clock length first last]
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry port order
  set previous [port_net $block scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [ifu_scan_output_net $inst]
  }
  reconnect_output $block scan_out\[$chain\] $previous
  puts $report [format "%-5d %-9s %6d  %-44s %s" $chain $port [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report ""
puts $report "Every SDFH stage shifts its inverted QN, so scan_out shows the bit that entered"
puts $report "scan_in inverted once per flop of the chain."
puts $report ""
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  set position 0
  foreach inst [lindex $entry 1] {
    puts $report [format "%d %5d %s" $chain $position [$inst getName]]
    incr position
  }
}
close $report

utl::info FLW 935 "Stitched [dict size $chains] scan chains."
