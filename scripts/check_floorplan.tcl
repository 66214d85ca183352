# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, layer and scan rules on the placed design
# ============================================================================

set odb_file  [expr {[info exists ::env(IFU_CHECK_ODB)] ? $::env(IFU_CHECK_ODB) : "build/flow/results/asap7/ifu/base/3_place.odb"}]
set netlist   [file join [file dirname $odb_file] 1_2_yosys.v]
set report    [expr {[info exists ::env(IFU_CHECK_REPORT)] ? $::env(IFU_CHECK_REPORT) : "build/flow/reports/asap7/ifu/base/ifu_floorplan_check.rpt"}]

source flow/units.tcl

proc setting {name} {
  set file [open flow/floorplan.mk r]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    error "flow/floorplan.mk sets no $name"
  }
  return [string trim $value]
}

set failures 0
set lines {}
proc result {ok name detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-4s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {$core_height / $core_width}]
result [expr {abs($aspect - [setting IFU_ASPECT]) < 0.1}] "outline aspect (north-south long)" \
  [format "%.3f x %.3f um, %.2f:1" $core_width $core_height $aspect]

set macro_area 0.0
set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set plan_util [expr {100 * $cell_area / ($core_area - $macro_area)}]
set signoff_util [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set util_limit [expr {100 * [setting IFU_UTILIZATION] + 12}]
result [expr {$plan_util <= $util_limit}] "utilization, plan definition" \
  [format "%.1f%% of core less macros (at most %.0f%% after repair)" $plan_util $util_limit]
result 1 "utilization, sign-off definition" \
  [format "%.1f%% of core, cells, taps and macros" $signoff_util]

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
result [expr {$slvt_share <= 28.0}] "SLVT share" [format "%d of %d cells, %.1f%% (at most 28%%)" $slvt_count $cell_count $slvt_share]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

# Side of the instance that carries the signal pins, after orientation.
proc pin_side {inst} {
  lassign [box $inst] lx ly ux uy
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set iterm_box [$iterm getBBox]
    lappend xs [um [expr {([$iterm_box xMin] + [$iterm_box xMax]) / 2}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  return [expr {$mean < ($lx + $ux) / 2 ? "west" : "east"}]
}

set expected [dict create fakeram_256x128 4 fakeram7_256x32 2 fakeram_256x64 2 fakeregfile_128x64 1 fakeram7_64x256 1]
set macros {}
dict for {master count} $expected {
  set found [ifu_macros_of $block $master]
  result [expr {[llength $found] == $count}] "macro count $master" "[llength $found] of $count"
  lappend macros {*}$found
}

set site_width 0.054
set row_pair   0.54
foreach inst $macros {
  lassign [box $inst] lx ly ux uy
  set name [$inst getName]
  set on_grid [expr {abs(fmod(($lx - $core_lx) / $site_width + 1e-6, 1.0)) < 1e-3
    && abs(fmod(($ly - $core_ly) / $row_pair + 1e-6, 1.0)) < 1e-3}]
  set inside [expr {$lx >= $core_lx - 1e-6 && $ly >= $core_ly - 1e-6 && $ux <= $core_ux + 1e-6 && $uy <= $core_uy + 1e-6}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$on_grid && $inside && $fixed}] "macro legal $name" \
    [format "(%.3f, %.3f) %s %s" $lx $ly [$inst getOrient] [$inst getPlacementStatus]]
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    lassign [box $other] olx oly oux ouy
    if {$lx < $oux - 1e-6 && $olx < $ux - 1e-6 && $ly < $ouy - 1e-6 && $oly < $uy - 1e-6} {
      result 0 "macro overlap" "$name and [$other getName]"
    }
  }
}

# Macro signal pins with an M4 track through their centre (DRT-0419 otherwise)
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch  [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
foreach inst $macros {
  set on 0
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set track [expr {$m4_offset + round(($centre - $m4_offset) / $m4_pitch) * $m4_pitch}]
    if {abs($track - $centre) <= ([$box yMax] - [$box yMin]) / 4.0} {
      incr on
    } else {
      incr off
    }
  }
  result [expr {$on > 0 && $on >= 2 * $off}] "macro pins on M4 tracks [$inst getName]" "$on on, $off off"
}

set core_cx [expr {($core_lx + $core_ux) / 2}]
set core_cy [expr {($core_ly + $core_uy) / 2}]
set way_x [dict create]
foreach inst [ifu_macros_of $block fakeram_256x128] {
  lassign [box $inst] lx ly ux uy
  set way [ifu_way_of $inst]
  set half [ifu_half_of $inst]
  set facing [expr {$way == 0 ? "east" : "west"}]
  set edge_gap [expr {$half eq "lo" ? $ly - $core_ly : $core_uy - $uy}]
  set south [expr {$edge_gap > -1e-3 && $edge_gap < 2.2}]
  set west [expr {$way == 1 || abs($lx - $core_lx) < 1e-3}]
  result [expr {[pin_side $inst] eq $facing && $south && $west}] "data way $way $half" \
    [format "pins %s, x %.2f, y %.2f" [pin_side $inst] $lx $ly]
  dict lappend way_x $way $lx $ux
}
set channel [expr {[tcl::mathfunc::min {*}[dict get $way_x 1]] - [tcl::mathfunc::max {*}[dict get $way_x 0]]}]
set channel_target [setting IFU_WAY_CHANNEL]
result [expr {abs($channel - $channel_target) < 2.0}] "way-select channel" [format "%.2f um" $channel]

set way1_ux [tcl::mathfunc::max {*}[dict get $way_x 1]]
foreach inst [ifu_macros_of $block fakeram7_256x32] {
  lassign [box $inst] lx ly ux uy
  result [expr {[pin_side $inst] eq "east" && $lx >= $way1_ux - 1e-3}] "tag way [ifu_way_of $inst]" \
    [format "pins %s, x %.2f" [pin_side $inst] $lx]
}
foreach inst [concat [ifu_macros_of $block fakeram_256x64] [ifu_macros_of $block fakeregfile_128x64]] {
  lassign [box $inst] lx ly ux uy
  result [expr {($lx + $ux) / 2 > $core_cx && ($ly + $uy) / 2 > $core_cy}] "north-east [[$inst getMaster] getName]" \
    [format "centre (%.1f, %.1f)" [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}
foreach inst [ifu_macros_of $block fakeram7_64x256] {
  lassign [box $inst] lx ly ux uy
  result [expr {($lx + $ux) / 2 > $core_cx && ($ly + $uy) / 2 < $core_cy}] "south-east loop buffer" \
    [format "centre (%.1f, %.1f)" [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [lindex [setting MACRO_ROWS_HALO_X] 0]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box $inst] lx ly ux uy
  foreach macro $macros {
    lassign [box $macro] mlx mly mux muy
    if {$lx < $mux + $halo - 1e-3 && $ux > $mlx - $halo + 1e-3 && $ly < $muy + $halo - 1e-3 && $uy > $mly - $halo + 1e-3} {
      incr intruders
      if {$intruders <= 3} {
        puts "inside the halo of [$macro getName]: [$inst getName] [[$inst getMaster] getName] $lx $ly $ux $uy"
      }
      break
    }
  }
}
result [expr {$intruders == 0}] "macro halo ($halo um) clear" "$intruders cells inside"

set soft 0
set in_channel 0
set channel_lx [tcl::mathfunc::max {*}[dict get $way_x 0]]
set channel_ux [tcl::mathfunc::min {*}[dict get $way_x 1]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  incr soft
  set bbox [$blockage getBBox]
  if {[um [$bbox xMin]] < $channel_ux - 1e-3 && [um [$bbox xMax]] > $channel_lx + 1e-3} {
    incr in_channel
  }
}
result [expr {$in_channel == 0}] "way-select channel unblocked" "$soft soft blockages, $in_channel in the channel"

# ----------------------------------------------------------------------------
# Region densities
# ----------------------------------------------------------------------------

# West: cache columns, tags and mid band. East: the strip east of the target
# buffer. Middle: the rest. Each must stay within 10 points of the block.
set target_lx $core_ux
foreach inst [ifu_macros_of $block fakeram_256x64] {
  set target_lx [expr {min($target_lx, [lindex [box $inst] 0])}]
}
set tag_ux 0.0
foreach inst [ifu_macros_of $block fakeram7_256x32] {
  set tag_ux [expr {max($tag_ux, [lindex [box $inst] 2])}]
}
set east_lx [expr {$target_lx + 16.72}]
set regions [dict create west [list $core_lx $tag_ux] middle [list $tag_ux $east_lx] east [list $east_lx $core_ux]]
set block_density [expr {$cell_area / ($core_area - $macro_area)}]
dict for {region span} $regions {
  lassign $span x0 x1
  set free [expr {($x1 - $x0) * $core_height}]
  foreach macro $macros {
    lassign [box $macro] lx ly ux uy
    set overlap [expr {max(0.0, min($ux, $x1) - max($lx, $x0))}]
    set free [expr {$free - $overlap * ($uy - $ly)}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
      continue
    }
    lassign [box $inst] lx ly ux uy
    if {($lx + $ux) / 2 >= $x0 && ($lx + $ux) / 2 < $x1} {
      set used [expr {$used + ($ux - $lx) * ($uy - $ly)}]
    }
  }
  set density [expr {$used / $free}]
  result [expr {$density <= $block_density + 0.10}] "region density $region" \
    [format "%.1f%% (block %.1f%%), x %.1f to %.1f um" [expr {100 * $density}] [expr {100 * $block_density}] $x0 $x1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set sides [dict create load_return_in_ north load_return_out_ south dispatch_ east redirect_ east \
  resolve_ east clk east rst_n east axi_ west ahb_ west scan_ west]
set misplaced {}
set out_of_order {}
set pin_layers [dict create]
set previous [dict create]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $bterm]
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {prefix edge} $sides {
    if {[string first $prefix $name] == 0 && ($prefix ni {clk rst_n} || $name eq $prefix)} {
      set side $edge
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend misplaced $name
    continue
  }
  set pin_box [lindex [$bpin getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set actual [expr {$x <= [$die xMin] + [$pin_box getDX] ? "west" :
    $x >= [$die xMax] - [$pin_box getDX] ? "east" :
    $y >= [$die yMax] - [$pin_box getDY] ? "north" : "south"}]
  if {$side ne $actual} {
    lappend misplaced "$name ($actual)"
  }
  dict incr pin_layers [[$pin_box getTechLayer] getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set along [expr {$actual in {north south} ? $x : $y}]
    if {[dict exists $previous $base] && $along <= [dict get $previous $base]} {
      lappend out_of_order $base
    }
    dict set previous $base $along
  }
}
result [expr {![llength $misplaced]}] "pin sides by prefix" \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "[llength [$block getBTerms]] pins"}]
result [expr {![llength [lsort -unique $out_of_order]]}] "bus order along each edge" \
  [expr {[llength $out_of_order] ? [lsort -unique $out_of_order] : "every bus ascending"}]
set bad_layers [lsearch -all -inline -not -regexp [dict keys $pin_layers] {^M[4-7]$}]
result [expr {![llength $bad_layers]}] "pin layers" $pin_layers

# ----------------------------------------------------------------------------
# Layers and supplies
# ----------------------------------------------------------------------------

result [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signal layers" "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

set supply_layers [dict create]
set signal_high 0
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$power} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getName] in {M8 M9}} {
        incr signal_high
      }
    }
  }
}
result [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && $signal_high == 0}] \
  "M8 and M9 for power only" "supply layers [lsort [dict keys $supply_layers]], $signal_high signal shapes above M7"

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
result [expr {$unconnected == 0}] "supply pins connected" "$unconnected open"

source flow/layer_rc.tcl
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  result [expr {!$failed}] "grid connectivity $net" [expr {$failed ? $message : "every pin reaches the grid"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Repair may put buffers between stages, so a chain is followed through
# buffers and inverters.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list bterm $bterm]
      }
    }
  }
  return $loads
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}}] {}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set sync_paths {}
set module_paths [ifu_module_paths $netlist]
foreach module {ifu_sync ifu_reset_sync} {
  if {[dict exists $module_paths $module]} {
    lappend sync_paths {*}[dict get $module_paths $module]
  }
}

set scan_flops 0
set scan_enable [$block findNet scan_en]
set se_open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set se_loads [loads_through_buffers $scan_enable]
set se_pins 0
foreach load $se_loads {
  lassign $load kind object
  if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE"} {
    incr se_pins
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
result [expr {$se_pins == $scan_flops + $gates}] "SE on scan_en" "$se_pins of [expr {$scan_flops + $gates}] flops and clock gates"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] "no unscanned flops" "$plain left"

set chained 0
set lengths [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set ports {}
  set last ""
  while {1} {
    set next ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "bterm"} {
        lappend ports [$object getName]
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        set next [$object getInst]
      }
    }
    if {$next eq "" || [string match scan_out* [lindex $ports end]]} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} {
      break
    }
  }
  set clock [expr {$last eq "" ? "" : [clock_port [[$last findITerm CLK] getNet]]}]
  set ends_on_sync [expr {$last ne "" && [ifu_under [$last getName] $sync_paths]}]
  set want [expr {$chain < 7 ? "clk" : "ahb_hclk"}]
  result [expr {"scan_out\[$chain\]" in $ports && $clock eq $want && !$ends_on_sync}] "scan chain $chain" \
    "$length flops on $clock, ends at [expr {$last eq "" ? "-" : [$last getName]}]"
  dict set lengths $chain $length
  incr chained $length
}
result [expr {$chained == $scan_flops}] "every scan flop chained" "$chained of $scan_flops"
set core_lengths [lmap chain {0 1 2 3 4 5 6} {dict get $lengths $chain}]
result [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "core chains balanced" $core_lengths

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set file [open $report w]
foreach line $lines {
  puts $line
  puts $file $line
}
set verdict [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
puts $verdict
puts $file $verdict
close $file
exit [expr {$failures ? 1 : 0}]
