# ============================================================================
# views_sdc.tcl
# Stand-alone hand-off constraints of one mode and corner
# ============================================================================

set mode    $::env(IFU_VIEWS_MODE)
set corner  $::env(IFU_VIEWS_CORNER)
set output  $::env(IFU_VIEWS_SDC)
set source  constraints/ifu_$mode.sdc

source scripts/views_read.tcl

# ----------------------------------------------------------------------------
# Recording
# ----------------------------------------------------------------------------

# Every SDC command is applied as usual and also written down with its objects
# named. A delay against a reference pin is written against the clock alone,
# with the pin's clock arrival added, because the pin exists only in the
# block's own netlist. The wrapper calls through eval, because OpenSTA reads
# the calling frame's command as a list to name the SDC line.
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock
  set_case_analysis set_disable_timing set_driving_cell set_drive
  set_input_transition set_load set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path set_input_delay set_output_delay
  set_max_transition set_max_capacitance set_max_fanout group_path set_sense
  set_data_check set_clock_gating_check
}

set recorded {}
set references [dict create]
set output_references [dict create]
set port_bounds {}

set time_unit [expr {[sta::unit_scale time] / 1e-12}]
if {abs($time_unit - 1.0) > 1e-6} {
  error "the Liberty time unit is not 1 ps"
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
    dict incr bus_width $base
  }
}
set input_names  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

# Port names, with a whole bus as name[*]
proc port_patterns {names} {
  set bits [dict create]
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict incr bits $base
    } else {
      lappend patterns $name
    }
  }
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      if {[dict get $bits $base] == [dict get $::bus_width $base]} {
        lappend patterns "$base\[*\]"
      } else {
        lappend patterns $name
      }
    }
  }
  return [lsort -unique $patterns]
}

proc object_text {value} {
  set types {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [list $value]
    }
    lappend types $type
  }
  if {![llength $value]} {
    return [list $value]
  }
  set types [lsort -unique $types]
  if {[llength $types] != 1} {
    error "mixed objects ($types) in one argument"
  }
  switch [lindex $types 0] {
    Port {
      set names [lsort [lmap item $value {get_full_name $item}]]
      if {$names eq $::input_names} {
        return {[all_inputs]}
      }
      if {$names eq $::output_names} {
        return {[all_outputs]}
      }
      return "\[get_ports [list [port_patterns $names]]\]"
    }
    Clock {
      set names [lsort [lmap item $value {get_full_name $item}]]
      if {$names eq [lsort [lmap clock [all_clocks] {get_full_name $clock}]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [list $names]\]"
    }
    LibertyCell {
      set names [lsort [lmap item $value {
        string cat [[$item liberty_library] name] / [$item name]
      }]]
      return "\[get_lib_cells [list $names]\]"
    }
    Pin {
      return "\[get_pins [list [lsort [lmap item $value {get_full_name $item}]]]\]"
    }
    Instance {
      return "\[get_cells [list [lsort [lmap item $value {get_full_name $item}]]]\]"
    }
    Net {
      return "\[get_nets [list [lsort [lmap item $value {get_full_name $item}]]]\]"
    }
    default {
      error "no name for objects of type [lindex $types 0]"
    }
  }
}

# Clock arrival (ps) at a register clock pin, late for -max and early for -min
proc reference_arrival {clock pin side} {
  set key [list $clock [get_full_name $pin] $side]
  if {![dict exists $::references $key]} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set ::references $key [sta::time_sta_ui [$path arrival]]
  }
  return [dict get $::references $key]
}

proc record {command arguments} {
  set words [list $command]
  set reference ""
  set clock ""
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
      set reference [lindex $arguments $index]
      continue
    }
    if {$word eq "-clock"} {
      set clock [lindex $arguments [expr {$index + 1}]]
    }
    if {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    }
    lappend words $word
  }

  if {$reference ne "" && $command ni {set_input_delay set_output_delay}} {
    error "$command with a reference pin"
  }
  if {$reference ne ""} {
    if {[llength $sides] != 1} {
      error "$command against a reference pin needs exactly one of -max and -min"
    }
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_full_name $clock]
    }
    set arrival [reference_arrival $clock $reference [lindex $sides 0]]
    if {$command eq "set_output_delay" && [lindex $sides 0] eq "max"} {
      foreach port [lindex $arguments end] {
        dict set ::output_references [get_full_name $port] $arrival
      }
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    # The delay is the second word from the end, before the port list.
    set position [expr {[llength $words] - 2}]
    set delay [lindex $words $position]
    lset words $position [format %.1f [expr {$delay + $sign * $arrival}]]
  }

  set text {}
  foreach word $words {
    lappend text [object_text $word]
  }
  lappend ::recorded [list $command [join $text " "]]

  # A bound from ports that ignores clock latency (see below)
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments && "-from" in $arguments
      && "-to" ni $arguments && "-through" ni $arguments} {
    set from [lindex $arguments [expr {[lsearch -exact $arguments -from] + 1}]]
    if {[regexp {_p_Port$} [lindex $from 0]]} {
      set value ""
      foreach word $arguments {
        if {[string is double -strict $word]} {
          set value $word
          break
        }
      }
      if {$value eq ""} {
        error "set_max_delay without a delay value"
      }
      lappend ::port_bounds [list $value $from [object_text $from]]
    }
  }
}

foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::views_applied_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [eval [linsert $args 0 ::views_applied_COMMAND]]
    record COMMAND $args
    return $result
  }]
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $source

# ----------------------------------------------------------------------------
# Bounds from ports to outputs
# ----------------------------------------------------------------------------

# A set_max_delay with -ignore_clock_latency from input ports (the reset
# bound) also ends at any output that such a port reaches, where the output
# delay is taken off the bound. The block's output delays count from a
# register's clock arrival, which the bound ignores; written against the
# clock alone, they hold that arrival in their value, which the bound would
# then count. Each such output gets a bound of its own, less the arrival, so
# that the hand-off constraints time it as the block's do.
set port_bound_lines {}
foreach bound $port_bounds {
  lassign $bound value from from_text
  set ends [dict create]
  foreach path [find_timing_paths -from $from -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "output" && [llength [get_ports -quiet [get_full_name $pin]]]} {
      dict set ends [get_full_name $pin] 1
    }
  }
  foreach port [lsort [dict keys $ends]] {
    if {![dict exists $output_references $port]} {
      continue
    }
    lappend port_bound_lines [format "set_max_delay %.1f -ignore_clock_latency -from %s -to \[get_ports %s\]" \
      [expr {$value - [dict get $output_references $port]}] $from_text [list $port]]
  }
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set corner_name [dict get {SS "SS, 0.63 V, 100 C" FF "FF, 0.77 V, 0 C"} $corner]
set mode_name   [dict get {func Functional shift "Scan shift"} $mode]
set file [open $output w]
set name [file tail $output]
puts $file "# [string repeat = 76]"
puts $file "# $name"
puts $file "# $mode_name mode constraints of the IFU at $corner"
puts $file "# [string repeat = 76]"
puts $file ""
puts $file "# Generated by scripts/views.sh (scripts/views_sdc.tcl) from"
puts $file "# $source on the routed netlist at $corner_name."
puts $file "# Change the source and run make views rather than editing this file."
puts $file "#"
puts $file "# Port delays count from the clock arrival at the register nearest the mean"
puts $file "# arrival of each clock, with 5% OCV: late for -max, early for -min. These"
puts $file "# arrivals are added into the delays below. Times are in ps, loads in fF."
puts $file "#"
puts $file [format "#   %-10s %-56s %9s" Clock "Register clock pin" "Arrival"]
foreach key [lsort [dict keys $references]] {
  lassign $key clock pin side
  puts $file [format "#   %-10s %-56s %4s %6.1f" $clock $pin $side [dict get $references $key]]
}

puts $file ""
puts $file "set_units -time ps -capacitance fF"

set previous ""
foreach entry $recorded {
  lassign $entry command text
  if {$command ne $previous} {
    puts $file ""
  }
  puts $file $text
  set previous $command
}
if {[llength $port_bound_lines]} {
  puts $file ""
  puts $file "# Bounds from input ports to outputs: the bound above less the clock arrival"
  puts $file "# that the output delay holds, since the bound ignores clock latency"
  foreach line $port_bound_lines {
    puts $file $line
  }
}
puts $file ""
puts $file "# Routed clock tree"
puts $file "set_propagated_clock \[all_clocks\]"
close $file

puts "views_sdc: wrote $output with [llength $recorded] commands"
