# ============================================================================
# units.tcl
# Unit instances and areas found in the netlist
# ============================================================================

# Yosys names each kept module MODULE$ifu.PATH, so the hierarchical netlist
# tells which instance path belongs to which RTL module. Paths are compared in
# dotted form, because a generate scope (g_way[0].u_tag) also holds a dot.
proc ifu_module_paths {netlist} {
  set paths [dict create]
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?([A-Za-z0-9_]+)\$ifu\.(\S+)\s*\(} $line -> module path]} {
      dict lappend paths $module $path
    }
  }
  close $file
  return $paths
}

proc ifu_dotted {name} {
  return [string map {\\ "" / .} $name]
}

# True when an instance or pin name lies under one of the dotted paths.
proc ifu_under {name paths} {
  set name [ifu_dotted $name]
  foreach path $paths {
    if {[string first $path. $name] == 0} {
      return 1
    }
  }
  return 0
}

# Standard-cell area (um2) and cell count of each instance path given.
proc ifu_path_areas {block paths} {
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create]
  foreach path $paths {
    dict set areas $path [list 0.0 0]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [ifu_dotted [$inst getName]]
    foreach path $paths {
      if {[string first $path. $name] == 0} {
        lassign [dict get $areas $path] area count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        dict set areas $path [list $area [incr count]]
        break
      }
    }
  }
  return $areas
}

proc ifu_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  return $area
}

# Instances of a macro master, by query.
proc ifu_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Way (0 or 1) and half (lo or hi) from an instance path such as
# u_icache/g_way[1].u_data_high/u_macro.
proc ifu_way_of {inst} {
  if {![regexp {(?:way|w)[^0-9/]{0,3}([01])(?![0-9])} [ifu_dotted [$inst getName]] -> way]} {
    utl::error FLW 911 "No way in the name of [$inst getName]."
  }
  return $way
}

proc ifu_half_of {inst} {
  if {![regexp {(?:^|[_.])(lo|low|hi|high)(?:$|[_.])} [ifu_dotted [$inst getName]] -> half]} {
    utl::error FLW 912 "No half in the name of [$inst getName]."
  }
  return [string range $half 0 1]
}
