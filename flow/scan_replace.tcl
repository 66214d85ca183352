# ============================================================================
# scan_replace.tcl
# Swap plain flops for scan flops and tie test enables
# ============================================================================

# scan_replace crashes on ASAP7, and odb refuses swapMaster between masters
# with different pin counts, so each flop is rebuilt under its own name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net in the netlist."
}

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc drop_if_unused {tie} {
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------

# DFFHQN and SDFH both drive QN = !D in functional mode, so D and QN keep their
# nets. The scan path inverts at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties SE low on the gates that it inserts. In shift every gate must
# pass the clock, so SE joins scan_en like the gates of the RTL.
set retied 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set tie [tie_driver $net]
    if {$tie eq "NULL"} {
      utl::error FLW 902 "[$inst getName]/SE is driven by logic, not by a tie."
    }
    $test_enable disconnect
    incr ties_removed [drop_if_unused $tie]
  }
  $test_enable connect $scan_enable
  incr retied
}

utl::info FLW 903 "Scan flops: $swapped swapped, $retied clock gates moved to scan_en, $ties_removed ties removed."
