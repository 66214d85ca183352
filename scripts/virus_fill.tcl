# ============================================================================
# virus_fill.tcl
# Instance power of one run, or static IR of one rail
# ============================================================================

proc fail {message} {
  utl::error FLW 965 $message
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set."
    }
  }
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "Cannot read $path."
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

need {IFU_VF_STEP IFU_VF_ODB IFU_VF_OUT}
set step $::env(IFU_VF_STEP)
set out  $::env(IFU_VF_OUT)

# ============================================================================
# Power of one run
# ============================================================================

if {$step eq "power"} {
  need {IFU_VF_LIBERTY IFU_VF_SDC IFU_VF_ACTIVITY IFU_VF_RC}

  foreach liberty $::env(IFU_VF_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(IFU_VF_ODB)
  source $::env(IFU_VF_SDC)
  source $::env(IFU_VF_RC)

  # Parasitics
  set spef [expr {[info exists ::env(IFU_VF_SPEF)] ? $::env(IFU_VF_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef [file normalize $spef]
    set parasitics "read from $spef"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set_propagated_clock [all_clocks]

  # Each net's toggle rate and duty from the run, set on every pin of the net
  set rates [dict create]
  foreach line [lrange [split [string trimright [read_text $::env(IFU_VF_ACTIVITY)] "\n"] "\n"] 1 end] {
    lassign [split $line "\t"] name density duty
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      fail "$::env(IFU_VF_ACTIVITY): '$line'"
    }
    dict set rates $name [list $density $duty]
  }
  set annotated 0
  set missing {}
  foreach net [get_nets *] {
    set pins [get_pins -of_objects $net]
    if {![llength $pins]} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $rates $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $rates $name] density duty
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
    }
    incr annotated [llength $pins]
  }
  report_activity_annotation -report_unannotated
  if {[llength $missing]} {
    fail "[llength $missing] nets have no activity in the run, first [lrange $missing 0 4]."
  }
  puts "activity $annotated pins annotated from [dict size $rates] nets of the run"

  set scene [sta::cmd_scene]
  set table [open $out w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set totals {0.0 0.0 0.0 0.0}
  set count 0
  foreach inst [get_cells *] {
    set parts [sta::instance_power $inst $scene]
    if {[llength $parts] != 4} {
      fail "No power for [get_full_name $inst]: '$parts'"
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name [get_property $inst ref_name] {*}$parts]
    set sums {}
    foreach sum $totals part $parts {
      lappend sums [expr {$sum + $part}]
    }
    set totals $sums
    incr count
  }
  close $table
  puts [format "power %d instances, internal %.3f switching %.3f leakage %.3f total %.3f mW, parasitics %s" $count \
    {*}[lmap watts $totals {expr {$watts * 1e3}}] $parasitics]
  exit
}

# ============================================================================
# Static drop of one rail
# ============================================================================

if {$step ne "ir"} {
  fail "IFU_VF_STEP is '$step', not power or ir."
}
need {IFU_VF_NET IFU_VF_SUPPLY IFU_VF_TABLE IFU_VF_SOURCES}
set net_name $::env(IFU_VF_NET)

# Superposed power of each instance, SRAM power included
set lines [split [string trimright [read_text $::env(IFU_VF_TABLE)] "\n"] "\n"]
set header [split [lindex $lines 0] "\t"]
set name_column  [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
  fail "$::env(IFU_VF_TABLE): no instance or total_w column."
}
set power [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  set watts [lindex $fields $total_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $watts] || $watts < 0} {
    fail "$::env(IFU_VF_TABLE): '$line'"
  }
  dict set power [lindex $fields $name_column] $watts
}

# Bump feed points of the rail
set points {}
set current ""
foreach line [split [read_text $::env(IFU_VF_SOURCES)] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line eq {[power.sources]}} {
    continue
  }
  if {[regexp {^(\w+) = \[$} $line - current]} {
    continue
  }
  if {$line eq "\]"} {
    set current ""
    continue
  }
  if {![regexp {^\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line - layer x y] || $current eq ""} {
    fail "$::env(IFU_VF_SOURCES): unread line '$line'"
  }
  if {$current eq $net_name} {
    lappend points [list $layer $x $y]
  }
}
if {[llength $points] == 0} {
  fail "$::env(IFU_VF_SOURCES) has no point on $net_name."
}

# Layer resistances as the sign-off's IR check sets them, from its script of
# the rail. Without a sign-off run the flow's own are used, which differ on
# M8 and M9, and the summary says so.
set ohms {}
set resistance "flow, flow/layer_rc.tcl"
if {[info exists ::env(IFU_VF_SIGNOFF)] && $::env(IFU_VF_SIGNOFF) ne ""} {
  set ir_script $::env(IFU_VF_SIGNOFF)/ir/$net_name.tcl
  if {![regexp -line {^set ::so::ohms \[list (.*)\]$} [read_text $ir_script] - ohms_list]} {
    fail "$ir_script has no layer resistances."
  }
  set ohms [string map {\" {}} $ohms_list]
  if {[llength $ohms] % 2 || [llength $ohms] == 0} {
    fail "$ir_script: unread layer resistances '$ohms_list'"
  }
  set resistance "sign-off $ir_script"
}

read_db $::env(IFU_VF_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {![llength $ohms]} {
  source flow/layer_rc.tcl
}
foreach {layer_name value} $ohms {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || ![string is double -strict $value]} {
    fail "Layer $layer_name, resistance $value"
  }
  $layer setResistance $value
}
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "$::env(IFU_VF_ODB) has no net $net_name."
}

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IFU_VF_SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Every instance with a supply pin must be in the table
set listing [open $out/$net_name.instances.tsv w]
puts $listing "instance\tmaster\tkind\tx_um\ty_um\tlx_um\tly_um\tux_um\tuy_um\tpower_w"
set total 0.0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    lappend missing $name
    continue
  }
  set watts [dict get $power $name]
  set total [expr {$total + $watts}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  set box [$inst getBBox]
  puts $listing [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.6e" $name [$master getName] $kind \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $watts]
}
close $listing
if {[llength $missing]} {
  fail "[llength $missing] instances of the database have no power, first [lrange $missing 0 2]."
}

# The solver feeds a net at its block pins, so any pin of the rail is turned
# into plain wire and the bump points become the only pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
}
set bpin [odb::dbBPin_create $bterm]
set half [expr {int(0.8 * $dbu)}]
foreach point $points {
  lassign $point layer x y
  set x [expr {int(round($x * $dbu))}]
  set y [expr {int(round($y * $dbu))}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$bpin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

set summary [open $out/$net_name.summary w]
puts $summary "database    $::env(IFU_VF_ODB)"
puts $summary "net         $net_name"
puts $summary [format "power_mw    %.3f" [expr {$total * 1e3}]]
puts $summary "instances   [dict size $power]"
puts $summary "points      [llength $points]"
puts $summary "resistances $resistance"
close $summary
utl::info FLW 966 [format "%s: %.2f mW on %d instances, resistances of the %s." $net_name [expr {$total * 1e3}] \
  [dict size $power] $resistance]
