# ============================================================================
# renumber.tcl
# Database ids from the design's content alone, before routing
# ============================================================================

# The detailed router walks nets and pins in the order of their database
# ids. The tree stage's setup repair puts its new cells and nets into the
# database's freed slots in an order that changes from one process to the
# next, with the same cells, names and places (run r19), so two runs of the
# flow with the same DEF routed differently (run r18). This script gives the
# balanced tree database ids that follow its DEF alone: it writes the
# database as DEF and reads that DEF into a new database, whose instances,
# nets and pins then take their ids in the DEF's order, which is by name.
#
# What DEF does not carry is written beside it and put back: the supply
# connection rules, the unit grouping of the instances (the modules of the
# flat netlist), the block's properties, the do-not-touch marks, the block's
# routing layers (signal and clock), the resistance and capacitance that the
# flow has set on the technology's layers, the signal types of the library
# pins (the SRAM clock pins are marked clock in the database but not in
# their LEF), the locked and firm placement
# states (DEF writes both as FIXED) and the supply nets' wildcard mark. A
# signature of all of these, of the technology's layers, of every library
# cell and its pins, and of every
# argument-free getter of a sample of the nets, instances, pins and ports,
# and the DEF written again from the new database, must equal those of the
# old one, or the script stops. The global routes that the balance left are
# not copied: the global-routing stage routes anew (their getter is left out
# of the sample).
#
# IFU_RENUMBER_MODE  write: read IFU_RENUMBER_IN and write the DEF and the
#                    rest under IFU_RENUMBER_BASE
#                    read: read the platform's LEFs, the DEF and the rest,
#                    check, and write IFU_RENUMBER_OUT
# Run through the flow's `run` target, which sets the LEF variables.

proc ifu_rn_sorted {items} {
  return [lsort -dictionary $items]
}

# Everything that the DEF does not show and that this script puts back,
# plus the design's size, as sorted text lines.
proc ifu_rn_signature {block} {
  set db   [ord::get_db]
  set tech [$db getTech]
  set lines {}
  lappend lines "tech [$tech getName] dbu [$tech getDbUnitsPerMicron]"
  lappend lines "libs [lmap lib [$db getLibs] {$lib getName}]"
  lappend lines "block [$block getName] dbu [$block getDbUnitsPerMicron] def_units [$block getDefUnits]"
  set die [$block getDieArea]
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  set core [$block getCoreArea]
  lappend lines "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  lappend lines "insts [llength [$block getInsts]] nets [llength [$block getNets]] bterms [llength [$block getBTerms]]"
  lappend lines "rows [llength [$block getRows]] track_grids [llength [$block getTrackGrids]] vias [llength [$block getVias]]"
  lappend lines "blockages [llength [$block getBlockages]] obstructions [llength [$block getObstructions]]"
  lappend lines "regions [llength [$block getRegions]] groups [llength [$block getGroups]] ndrs [llength [$block getNonDefaultRules]]"
  lappend lines "modules [llength [$block getModules]] mod_insts [llength [$block getModInsts]]"
  foreach gc [$block getGlobalConnects] {
    lappend lines "global_connect [[$gc getNet] getName] [$gc getInstPattern] [$gc getPinPattern] [expr {[$gc getRegion] eq "NULL" ? "-" : [[$gc getRegion] getName]}]"
  }
  foreach line [ifu_rn_properties $block] {
    lappend lines "property $line"
  }
  set owned 0
  foreach inst [$block getInsts] {
    incr owned [llength [odb::dbProperty_getProperties $inst]]
    if {[$inst isDoNotTouch]} {
      lappend lines "dont_touch_inst [$inst getName]"
    }
    set module [$inst getModule]
    if {$module ne "NULL" && ![$module isTop]} {
      lappend lines "member [$inst getName] [$module getName]"
    }
  }
  foreach net [$block getNets] {
    incr owned [llength [odb::dbProperty_getProperties $net]]
    if {[$net isDoNotTouch]} {
      lappend lines "dont_touch_net [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    incr owned [llength [odb::dbProperty_getProperties $bterm]]
  }
  lappend lines "object_properties $owned"
  foreach module [$block getModules] {
    if {![$module isTop]} {
      set mod_inst [$module getModInst]
      lappend lines "module [$module getName] [$mod_inst getName] [[$mod_inst getParent] getName]"
    }
  }
  lappend lines "routing_layers [ifu_rn_routing_layers $block]"
  foreach layer [$tech getLayers] {
    set values {}
    foreach getter {getName getType getDirection getPitch getWidth getSpacing getMinWidth
                    getResistance getCapacitance getEdgeCapacitance getRoutingLevel} {
      lappend values [$layer $getter]
    }
    lappend lines "tech_layer $values"
  }
  lappend lines "tech_vias [llength [$tech getVias]] via_rules [llength [$tech getViaRules]] via_generate_rules [llength [$tech getViaGenerateRules]] tech_ndrs [llength [$tech getNonDefaultRules]]"
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      lappend lines "master [ifu_rn_master $master]"
      foreach mterm [$master getMTerms] {
        lappend lines "mterm [$master getName] [$mterm getName] [$mterm getSigType] [$mterm getIoType] [$mterm getShape] [llength [$mterm getMPins]]"
      }
    }
  }
  lappend lines {*}[ifu_rn_audit $block]
  return [ifu_rn_sorted $lines]
}

proc ifu_rn_master {master} {
  set site [$master getSite]
  return [list [$master getName] [$master getType] [expr {$site eq "NULL" ? "-" : [$site getName]}] \
            [$master getWidth] [$master getHeight] [$master getSymmetryX] [$master getSymmetryY] \
            [$master getSymmetryR90] [$master isSequential] [$master isSpecialPower]]
}

proc ifu_rn_routing_layers {block} {
  return [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
            [$block getMinLayerForClock] [$block getMaxLayerForClock]]
}

# Every argument-free getter of every seventh net and eleventh instance in
# name order, with each of those instances' pins, and of every port. Ids and
# handles are left out (a handle reads as PTR, so a missing object still
# shows as NULL), and so are the global routes (getGuides), which are not
# copied.
proc ifu_rn_getters {kind} {
  set getters {}
  foreach command [lsort [info commands ::odb::${kind}_*]] {
    set method [string range $command [string length "::odb::${kind}_"] end]
    if {[regexp {^(get|is)} $method]
        && ![regexp {^(getId|getDb|getBlock|getImpl|getObjectType|getDebugName|getTypeName|getGuides)$} $method]} {
      lappend getters $method
    }
  }
  return $getters
}

proc ifu_rn_audit_object {kind object name getters} {
  set lines {}
  foreach getter $getters {
    if {[catch {$object $getter} value]} {
      continue
    }
    if {[regexp {_p_} $value]} {
      set value PTR
    }
    lappend lines "audit $kind $name $getter $value"
  }
  return $lines
}

proc ifu_rn_audit {block} {
  set lines {}
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  set getters [ifu_rn_getters dbNet]
  set index 0
  foreach net [lsort -command $by_name [$block getNets]] {
    if {$index % 7 == 0} {
      lappend lines {*}[ifu_rn_audit_object net $net [$net getName] $getters]
    }
    incr index
  }
  set getters [ifu_rn_getters dbInst]
  set pin_getters [ifu_rn_getters dbITerm]
  set index 0
  foreach inst [lsort -command $by_name [$block getInsts]] {
    if {$index % 11 == 0} {
      lappend lines {*}[ifu_rn_audit_object inst $inst [$inst getName] $getters]
      foreach iterm [$inst getITerms] {
        lappend lines {*}[ifu_rn_audit_object pin $iterm "[$inst getName]/[[$iterm getMTerm] getName]" $pin_getters]
      }
    }
    incr index
  }
  set getters [ifu_rn_getters dbBTerm]
  foreach bterm [$block getBTerms] {
    lappend lines {*}[ifu_rn_audit_object port $bterm [$bterm getName] $getters]
  }
  return $lines
}

# The block's properties as "type name value" with the name braced, since
# the bus order properties have spaces in their names.
proc ifu_rn_properties {block} {
  set kinds {dbStringProperty dbBoolProperty dbIntProperty dbDoubleProperty}
  set lines {}
  foreach prop [odb::dbProperty_getProperties $block] {
    set type [$prop getType]
    if {$type < 0 || $type > 3} {
      utl::error FLW 990 "Block property [$prop getName] has type $type, which this script does not copy."
    }
    set kind [lindex $kinds $type]
    set value [[odb::${kind}_find $block [$prop getName]] getValue]
    lappend lines [list $kind [$prop getName] $value]
  }
  return [ifu_rn_sorted $lines]
}

proc ifu_rn_write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc ifu_rn_read_lines {path} {
  set file [open $path r]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

set mode $::env(IFU_RENUMBER_MODE)
set base $::env(IFU_RENUMBER_BASE)

if {$mode eq "write"} {
  read_db $::env(IFU_RENUMBER_IN)
  set block [ord::get_db_block]
  if {[$block getChildren] ne ""} {
    utl::error FLW 991 "The database has child blocks, which this script does not copy."
  }

  # Reading a DEF marks every supply pin special, since SPECIALNETS list
  # them, but a cell that a repair added after the grid can lack the mark,
  # and the DEF then also lists its supply pins under NETS. Every supply pin
  # is marked first, so that both databases write the same DEF.
  set marked 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach iterm [$net getITerms] {
        if {![$iterm isSpecial]} {
          $iterm setSpecial
          incr marked
        }
      }
    }
  }
  utl::info FLW 985 "Marked $marked supply pins special."
  write_def $base.def

  # What the new database needs beyond the DEF, as Tcl lists
  set rest [open $base.rest w]
  foreach gc [$block getGlobalConnects] {
    if {[$gc getRegion] ne "NULL"} {
      utl::error FLW 992 "A supply connection rule has a region, which this script does not copy."
    }
    puts $rest [list global_connect [[$gc getNet] getName] [$gc getInstPattern] [$gc getPinPattern]]
  }
  foreach line [ifu_rn_properties $block] {
    puts $rest [list property {*}$line]
  }
  set modules {}
  foreach module [$block getModules] {
    if {![$module isTop]} {
      set mod_inst [$module getModInst]
      lappend modules [list [$module getName] [$mod_inst getName] [[$mod_inst getParent] getName]]
    }
  }
  foreach entry [ifu_rn_sorted $modules] {
    puts $rest [list module {*}$entry]
  }
  set members {}
  foreach inst [$block getInsts] {
    set module [$inst getModule]
    if {$module ne "NULL" && ![$module isTop]} {
      lappend members [list [$inst getName] [$module getName]]
    }
    if {[$inst isDoNotTouch]} {
      puts $rest [list dont_touch_inst [$inst getName]]
    }
  }
  foreach entry [ifu_rn_sorted $members] {
    puts $rest [list member {*}$entry]
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $rest [list dont_touch_net [$net getName]]
    }
    if {[$net isWildConnected]} {
      puts $rest [list wild_net [$net getName]]
    }
  }
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {LOCKED FIRM COVER}} {
      puts $rest [list status [$inst getName] $status]
    }
  }
  puts $rest [list routing_layers {*}[ifu_rn_routing_layers $block]]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        puts $rest [list mterm_sig [$master getName] [$mterm getName] [$mterm getSigType]]
      }
    }
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    puts $rest [list layer_rc [$layer getName] [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
  }
  close $rest
  ifu_rn_write_lines $base.signature [ifu_rn_signature $block]
  utl::info FLW 993 "Wrote $base.def with [llength [$block getInsts]] instances and [llength [$block getNets]] nets."

} elseif {$mode eq "read"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_def $base.def
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Modules first, each after its parent: the rest file lists them by
  # name, so the list is walked until every one is made.
  set rest_lines [ifu_rn_read_lines $base.rest]
  set pending {}
  foreach line $rest_lines {
    if {[lindex $line 0] eq "module"} {
      lappend pending [lrange $line 1 end]
    }
  }
  set made 1
  while {[llength $pending] && $made} {
    set made 0
    set left {}
    foreach entry $pending {
      lassign $entry module_name mod_inst_name parent_name
      set parent [$block findModule $parent_name]
      if {$parent eq "NULL"} {
        lappend left $entry
        continue
      }
      set module [odb::dbModule_create $block $module_name]
      odb::dbModInst_create $parent $module $mod_inst_name
      set made 1
    }
    set pending $left
  }
  if {[llength $pending]} {
    utl::error FLW 997 "[llength $pending] modules have no parent in $base.rest."
  }

  # read_def marks a supply net written with a wildcard as wildcard
  # connected; the old database's marks are put back below.
  foreach net [$block getNets] {
    if {[$net isWildConnected]} {
      $net clearWildConnected
    }
  }
  set tech [$db getTech]
  foreach line $rest_lines {
    switch -- [lindex $line 0] {
      global_connect {
        lassign $line - net_name inst_pattern pin_pattern
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          utl::error FLW 994 "Supply net $net_name of a connection rule is not in the DEF."
        }
        odb::dbGlobalConnect_create $net NULL $inst_pattern $pin_pattern
      }
      property {
        lassign $line - kind name value
        odb::${kind}_create $block $name $value
      }
      module {
      }
      member {
        lassign $line - inst_name module_name
        set inst [$block findInst $inst_name]
        set module [$block findModule $module_name]
        if {$inst eq "NULL" || $module eq "NULL"} {
          utl::error FLW 995 "Member $inst_name of $module_name: not found."
        }
        $module addInst $inst
      }
      dont_touch_inst {
        [$block findInst [lindex $line 1]] setDoNotTouch 1
      }
      dont_touch_net {
        [$block findNet [lindex $line 1]] setDoNotTouch 1
      }
      wild_net {
        [$block findNet [lindex $line 1]] setWildConnected
      }
      status {
        [$block findInst [lindex $line 1]] setPlacementStatus [lindex $line 2]
      }
      routing_layers {
        lassign $line - min_layer max_layer min_clock max_clock
        $block setMinRoutingLayer $min_layer
        $block setMaxRoutingLayer $max_layer
        $block setMinLayerForClock $min_clock
        $block setMaxLayerForClock $max_clock
      }
      mterm_sig {
        lassign $line - master_name mterm_name sig_type
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || [$master findMTerm $mterm_name] eq "NULL"} {
          utl::error FLW 986 "Pin $master_name/$mterm_name is not in the LEF files."
        }
        set mterm [$master findMTerm $mterm_name]
        if {[$mterm getSigType] ne $sig_type} {
          $mterm setSigType $sig_type
        }
      }
      layer_rc {
        lassign $line - layer_name resistance capacitance edge_capacitance
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          utl::error FLW 987 "Layer $layer_name is not in the technology LEF."
        }
        $layer setResistance $resistance
        $layer setCapacitance $capacitance
        $layer setEdgeCapacitance $edge_capacitance
      }
      default {
        utl::error FLW 996 "Unknown line in $base.rest: [string range $line 0 80]"
      }
    }
  }

  # The new database must show the same design
  ifu_rn_write_lines $base.signature_new [ifu_rn_signature $block]
  if {[ifu_rn_read_lines $base.signature] ne [ifu_rn_read_lines $base.signature_new]} {
    utl::error FLW 998 "The new database's signature differs from the old one ($base.signature, $base.signature_new)."
  }
  write_def $base.check.def
  if {[ifu_rn_read_lines $base.def] ne [ifu_rn_read_lines $base.check.def]} {
    utl::error FLW 999 "The new database's DEF differs from the old one ($base.def, $base.check.def)."
  }
  write_db $::env(IFU_RENUMBER_OUT)
  utl::info FLW 989 "Wrote $::env(IFU_RENUMBER_OUT) with ids in DEF order; signature and DEF equal."
} else {
  utl::error FLW 988 "IFU_RENUMBER_MODE is '$mode'; write or read."
}
