# ============================================================================
# supply_order.tcl
# Supply pins of every power and ground net in the order of their names
# ============================================================================
#
# The supply connections of cells that a stage adds are made in an order
# that changes from one process to the next: the clean rebuild of release
# 1.0 (run r18) matched runs r16 and r17 through global routing in every
# placement, wire and report, but its global-routing database listed two
# repair buffers, rebuffer18543 and rebuffer18544, at swapped places in the
# VDD and VSS pin lists. The detailed router reads those lists, and its
# first pass then left 19,098 violations in place of 19,073, and every later
# stage departed from r17. Each detailed route therefore starts from supply
# pin lists sorted by instance and pin name, the same whatever order the
# connections were made in.
#
# ifu_order_supply_pins: reconnects the pins of every POWER and GROUND net
# in name order and returns the number of pins reconnected.

proc ifu_order_supply_pins {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    set keyed {}
    foreach iterm [$net getITerms] {
      lappend keyed [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm [$iterm isSpecial]]
    }
    set keyed [lsort -index 0 $keyed]
    foreach entry $keyed {
      [lindex $entry 1] disconnect
    }
    # A connection goes to the head of the net's list, so the last name is
    # connected first.
    foreach entry [lreverse $keyed] {
      set iterm [lindex $entry 1]
      $iterm connect $net
      if {[lindex $entry 2]} {
        $iterm setSpecial
      } else {
        $iterm clearSpecial
      }
    }
    # Check the order as the database now holds it.
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    if {$names ne [lmap entry $keyed {lindex $entry 0}]} {
      error "supply_order: pins of [$net getName] are not in name order after reconnection"
    }
    incr moved [llength $keyed]
  }
  return $moved
}
