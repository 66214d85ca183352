# ============================================================================
# sram_clocks.tcl
# SRAM clock sources on the routed database, set by slack
# ============================================================================

# Shared by the clock ECO (flow/eco.tcl) and the stage on its extraction
# (flow/eco_extracted.tcl). Each SRAM clock pin has a buffer of its own
# (ifu_sram_clock_N) that the tree stage hung on the register tree. Here each
# pin gets a target arrival from the setup slack on its two sides:
#
#   in    the worst setup slack at the macro's inputs that the pin clocks
#         (every signal pin for clk; for rclk and wclk of the counter file,
#         the pins whose names start with r or w)
#   out   the worst setup slack at the outputs that the pin clocks
#
# A pin that is d later gains d at its inputs and loses d at its outputs, so
# where either side is below IFU_ECO_SETUP_MARGIN the target moves the pin
# by (out - in) / 2, which leaves both sides alike. A pin with no output
# moves only as far as its inputs need. A later pin also loses hold at its
# inputs; an input whose setup and hold slack together leave no room for a
# hold cell (setup + hold - margin below the setup margin) bounds the move to
# its hold slack less IFU_ECO_HOLD_MARGIN, and the hold repair after this
# step covers the others. Every target lies within IFU_ECO_SRAM_WINDOW_PS of
# the register mean, inside the 30 ps that the clock report holds the pins
# to. Arrivals are midway between early and late at SS, as the port budgets
# take the mean.
#
# A pin more than IFU_ECO_SRAM_PS from its target moves by changes next to
# its own buffer, whose delay this session can time without new parasitics:
#
#   later    delay cells (IFU_CLOCK_DELAY_CELL) ahead of the buffer, placed
#            at it, at most three
#   earlier  the delay cells that feed only this buffer are taken out, one
#            by one while the pin comes nearer its target; then, if it is
#            still late, the buffer takes a net of the ungated tree that
#            feeds only tree buffers and whose driver lies within 40 um,
#            counting 1 ps for each micrometre
#
# A trial that let the buffers take any net of the tree put three of them on
# the delay net ahead of one leaf buffer, 12 to 50 um away, and their routed
# wire put the pins 42 to 45 ps later than this session had timed them.
#
# The path that binds here runs from the counter file's read data through
# the target buffer and the fetch address into the cache SRAM addresses, so
# the counter file wants its read clock early and the cache its clock late,
# which one offset for every pin cannot give.

# Signal pins of a macro that one of its clock pins clocks, as
# {inputs outputs}, each a list of STA pins
proc ifu_sram_clocked_pins {macro clock_pin} {
  set inputs {}
  set outputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[regexp {clk$} $name]} {
      continue
    }
    if {$clock_pin ne "clk" && [string index $name 0] ne [string index $clock_pin 0]} {
      continue
    }
    set pin [get_pins -quiet "[$macro getName]/$name"]
    if {![llength $pin]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  return [list $inputs $outputs]
}

# Slack of a pin in the constraints' unit (ps), or empty where no path ends
# there
proc ifu_sram_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Sets the SRAM clock pins, with a line for each pin in the report, and
# returns the number of changes. New cells take the name tag_N. The nets
# whose pins change lose their wires, so that the incremental global route
# that the caller started routes them again.
proc ifu_sram_clocks {report tag} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set setup_margin $::env(IFU_ECO_SETUP_MARGIN)
  set hold_margin  $::env(IFU_ECO_HOLD_MARGIN)
  set window       $::env(IFU_ECO_SRAM_WINDOW_PS)
  set changes 0
  set touched {}
  set tree_nets [dict create]
  ifu_update_timing
  puts $report [format "%-44s %7s %7s %7s %7s %7s %7s  %s" "SRAM clock pin" mean+ in out "d hold" target own choice]
  foreach inst [$block getInsts] {
    if {![regexp {^ifu_sram_clock_\d+$} [$inst getName]]} {
      continue
    }
    set input  [$inst findITerm A]
    set output [[$inst findITerm Y] getNet]
    set macro ""
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
        set clock_pin [[$iterm getMTerm] getName]
      }
    }
    if {$macro eq ""} {
      continue
    }
    set pin "[$macro getName]/$clock_pin"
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
      utl::error FLW 973 "$pin: its clock buffer [$inst getName] is not on an ungated tree."
    }

    # Slack on both sides
    lassign [ifu_sram_clocked_pins $macro $clock_pin] inputs outputs
    set in ""
    set hold_bound ""
    foreach data $inputs {
      set setup [ifu_sram_slack $data max]
      set hold  [ifu_sram_slack $data min]
      if {$setup ne "" && ($in eq "" || $setup < $in)} {
        set in $setup
      }
      if {$hold ne "" && ($setup eq "" || $setup + $hold - $hold_margin < $setup_margin)} {
        set bound [expr {$hold - $hold_margin}]
        if {$hold_bound eq "" || $bound < $hold_bound} {
          set hold_bound $bound
        }
      }
    }
    set out ""
    foreach data $outputs {
      set setup [ifu_sram_slack $data max]
      if {$setup ne "" && ($out eq "" || $setup < $out)} {
        set out $setup
      }
    }

    # Target
    set mean_time [mean_clock_arrival $clock_name slow]
    set pin_time  [ifu_clock_arrival [get_pins $pin]]
    set own_delay [expr {$pin_time - [ifu_clock_arrival [get_pins "[$inst getName]/A"]]}]
    set shift 0.0
    if {$in ne "" && $out ne ""} {
      if {min($in, $out) < $setup_margin} {
        set shift [expr {($out - $in) / 2.0}]
      }
    } elseif {$in ne "" && $in < $setup_margin} {
      set shift [expr {$setup_margin - $in}]
    } elseif {$out ne "" && $out < $setup_margin} {
      set shift [expr {$out - $setup_margin}]
    }
    if {$shift > 0 && $hold_bound ne ""} {
      set shift [expr {max(0.0, min($shift, $hold_bound))}]
    }
    set target [expr {min($mean_time + $window, max($mean_time - $window, $pin_time + $shift))}]

    # Changes next to the buffer
    set choice kept
    set error [expr {$target - $pin_time}]
    if {$error > $::env(IFU_ECO_SRAM_PS)} {
      # No cell may take the pin past the window, since the rounding put the
      # way-1 tag pin at +30.2 ps in run r23b, over the clock report's 30.
      set room  [expr {$mean_time + $window - $pin_time}]
      set count [expr {min(3, int(round($error / $::env(IFU_CLOCK_DELAY_PS))),
                           int(floor($room / $::env(IFU_CLOCK_DELAY_PS))))}]
      if {$count > 0} {
        lappend touched [$input getNet]
        ifu_delay_ahead $inst $count $tag
        incr changes
        set choice "$count delay cells ahead"
      }
    } elseif {$error < -$::env(IFU_ECO_SRAM_PS)} {
      set removed 0
      while {1} {
        set net [$input getNet]
        set driver [ifu_net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [ifu_drives_tree $driver]
            || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
          break
        }
        set cell_delay [expr {[ifu_clock_arrival [get_pins "[$driver getName]/Y"]] - [ifu_clock_arrival [get_pins "[$driver getName]/A"]]}]
        if {abs($error + $cell_delay) >= abs($error)} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        lappend touched $upstream
        $input disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $input connect $upstream
        set error [expr {$error + $cell_delay}]
        incr removed
        incr changes
      }
      if {$removed} {
        set choice "$removed delay cells taken out"
        ifu_update_timing
      }
      if {$error < -$::env(IFU_ECO_SRAM_PS)} {
        lassign [$inst getLocation] buffer_x buffer_y
        set best ""
        set best_cost [expr {abs($error)}]
        dict for {name source_time} [dict get $tree_nets $port_name] {
          set net [$block findNet $name]
          if {$net eq "NULL" || $net eq [$input getNet]} {
            continue
          }
          set driver [ifu_net_driver $net]
          if {$driver eq ""} {
            continue
          }
          set buffers_only 1
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
              set buffers_only 0
            }
          }
          if {!$buffers_only} {
            continue
          }
          lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
          set distance [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu)}]
          if {$distance > 40.0} {
            continue
          }
          set cost [expr {abs($source_time + $own_delay - $target) + $distance}]
          if {$cost < $best_cost - 5.0} {
            set best $net
            set best_cost $cost
            set best_time [expr {$source_time + $own_delay}]
          }
        }
        if {$best ne ""} {
          lappend touched [$input getNet] $best
          $input disconnect
          $input connect $best
          incr changes
          set choice [format "%s%sto %s, about %+.1f" [expr {$removed ? $choice : ""}] [expr {$removed ? ", " : ""}] \
            [$best getName] [expr {$best_time - $mean_time}]]
        }
      }
    }
    set text_in  [expr {$in eq "" ? "-" : [format %.1f $in]}]
    set text_out [expr {$out eq "" ? "-" : [format %.1f $out]}]
    set text_hold [expr {$hold_bound eq "" ? "-" : [format %.1f $hold_bound]}]
    puts $report [format "%-44s %7.1f %7s %7s %7s %7.1f %7.1f  %s" $pin [expr {$pin_time - $mean_time}] \
      $text_in $text_out $text_hold [expr {$target - $mean_time}] $own_delay $choice]
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  flush $report
  return $changes
}
