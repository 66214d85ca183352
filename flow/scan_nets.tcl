# ============================================================================
# scan_nets.tcl
# Scan net helpers shared by stitching and restitching
# ============================================================================

proc ifu_scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Port buffers were added before global placement, while scan_in drove
# nothing and scan_out was tied low. A buffer or tie left without a load is
# removed together with its nets.
proc ifu_scan_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    ifu_scan_prune $input
  }
}
