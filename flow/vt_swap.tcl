# ============================================================================
# vt_swap.tcl
# Setup repair by threshold voltage on a routed database
# ============================================================================

# Each LVT cell on the data part of a path below the margin, launching
# register included, takes its SLVT twin. Slacks are in the session's time
# unit, ps. The kit's twins have the same size, pins and obstructions and
# differ only in the implant layers, so neither the placement nor a wire
# changes. The clock network before the launching register is left alone,
# since it sets the tree's balance. A clock gate at a path's end takes its
# twin too: the registers behind it then get their clock a few ps earlier,
# which this session times, as its clocks are propagated. Rounds repeat
# until no path is below the margin or no LVT cell is left on those paths.
# Each swap is listed in the report, and its last line says why the rounds
# stopped: in run r18 the second round found no LVT cell left on the paths
# below the margin, and the report said only how many cells had moved.
proc ifu_vt_swap {margin rounds report} {
  set total 0
  set stop [format "round limit of %d reached" $rounds]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin \
                 -group_path_count 400 -endpoint_path_count 4 -sort_by_slack]
    if {[llength $paths] == 0} {
      set stop [format "no path below %.1f ps" $margin]
      break
    }
    set swaps [dict create]
    foreach path $paths {
      # The data part starts at the startpoint: a port, or the launching
      # register's clock pin, whose cell is the register itself.
      set start [get_property $path startpoint]
      set start_cell [get_cells -quiet -of_objects $start]
      set start_name [expr {[llength $start_cell] ? [get_full_name $start_cell] : ""}]
      set in_data 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {!$in_data} {
          if {[get_full_name $pin] eq [get_full_name $start]
              || ([llength $cell] && [get_full_name $cell] eq $start_name)} {
            set in_data 1
          } else {
            continue
          }
        }
        if {[llength $cell] == 0} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[regexp {^(.+)_ASAP7_75t_L$} $master -> base]} {
          dict set swaps [$inst getName] [list $master ${base}_ASAP7_75t_SL [get_property $path slack]]
        }
      }
    }
    if {[dict size $swaps] == 0} {
      set stop [format "no LVT cell left on the %d paths below %.1f ps (worst %.1f ps)" \
        [llength $paths] $margin [sta::worst_slack -max]]
      break
    }
    dict for {name swap} $swaps {
      lassign $swap master twin slack
      replace_cell $name $twin
      puts $report [format "  %-48s %-22s to %-22s on a path at %.1f ps" $name $master $twin $slack]
    }
    incr total [dict size $swaps]
    puts $report [format "Threshold swap round %d: %d paths below %.1f ps, %d cells to SLVT, setup now %.1f ps" \
      $round [llength $paths] $margin [dict size $swaps] [sta::worst_slack -max]]
    flush $report
  }
  puts $report "Cells swapped to SLVT: $total"
  puts $report "Threshold swap stopped: $stop"
  return $total
}
