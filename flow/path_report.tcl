# ============================================================================
# path_report.tcl
# Worst setup paths of each planned path class
# ============================================================================

source $::env(IFU_ROOT)/flow/units.tcl

set block [ord::get_db_block]
set module_paths [ifu_module_paths $::env(RESULTS_DIR)/1_2_yosys.v]

proc registers_in {module_paths modules} {
  set prefixes {}
  foreach module $modules {
    if {[dict exists $module_paths $module]} {
      lappend prefixes {*}[dict get $module_paths $module]
    }
  }
  set found {}
  foreach cell [all_registers -cells] {
    if {[ifu_under [get_full_name $cell] $prefixes]} {
      lappend found $cell
    }
  }
  return $found
}

proc macro_pins {masters pattern} {
  set found {}
  foreach master $masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      lappend found {*}[get_pins -quiet -of_objects $cell -filter "name =~ $pattern"]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set all_macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set sram_inputs [concat [macro_pins $all_macros addr_in*] [macro_pins $all_macros ce_in] \
  [macro_pins $all_macros we_in] [macro_pins {fakeregfile_128x64} raddr_in*] \
  [macro_pins {fakeregfile_128x64} ren_in]]
set cache_outputs  [macro_pins {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} rd_out*]
set target_outputs [macro_pins {fakeram_256x64} rd_out*]
set ibuf_registers     [registers_in $module_paths {ifu_ibuf}]
set aligner_registers  [registers_in $module_paths {ifu_aligner}]
set dispatch_registers [registers_in $module_paths {ifu_dispatch}]

set classes [list \
  "redirect to SRAM"            [list -from [get_ports redirect_*] -to $sram_inputs] \
  "target-buffer loop"          [list -from $target_outputs -to $sram_inputs] \
  "SRAM read to buffer"         [list -from $cache_outputs -to $ibuf_registers] \
  "aligner loop"                [list -from $aligner_registers -to $aligner_registers] \
  "packet to dispatch register" [list -from $aligner_registers -to $dispatch_registers] \
  "dispatch_ready fan-out"      [list -from [get_ports dispatch_ready]] \
  "input ports"                 [list -from [all_inputs]] \
  "output ports"                [list -to [all_outputs]] \
  "any"                         {}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Placement parasitics unless a later stage names its own
if {![info exists ::ifu_parasitics]} {
  set ::ifu_parasitics -placement
  set ::ifu_path_report ifu_paths.rpt
  set ::ifu_path_stage placed
}
estimate_parasitics $::ifu_parasitics

set summary {}
foreach {name arguments} $classes {
  set empty 0
  foreach {key value} $arguments {
    if {![llength $value]} {
      set empty 1
    }
  }
  if {$empty} {
    lappend summary [format "%-28s %10s  %s" $name - "no such objects in this netlist"]
    continue
  }
  set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $worst]} {
    lappend summary [format "%-28s %10s  %s" $name - "unconstrained"]
    continue
  }
  set path_end [lindex $worst 0]
  lappend summary [format "%-28s %10.1f  %s" $name [expr {[$path_end slack] * 1e12}] \
    [get_full_name [$path_end pin]]]
}

set report $::env(REPORTS_DIR)/$::ifu_path_report
set file [open $report w]
puts $file "Worst setup slack (ps) by path class, $::ifu_path_stage, both corners loaded"
puts $file [format "%-28s %10s  %s" class slack endpoint]
foreach line $summary {
  puts $file $line
}
puts $file ""
close $file

sta::redirect_file_append_begin $report
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
foreach {name arguments} $classes {
  puts "\n==== $name"
  if {[catch {report_checks -path_delay max -digits 1 -fields {fanout cap slew} {*}$arguments}]} {
    puts "no report"
  }
}
sta::redirect_file_end
