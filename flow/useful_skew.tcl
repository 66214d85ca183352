# ============================================================================
# useful_skew.tcl
# Useful-skew groups of core_clk, shared by the ECO and the clock report
# ============================================================================

# Each group is the set of registers behind the clock gates of the registers
# whose instance names match a pattern. The ECO puts the stated delay (ps, at
# SS, in buffers of IFU_CLOCK_DELAY_PS) ahead of each such gate's clock pin,
# which moves the gate's enable check and its registers alike.
#
# A clock gate's enable is checked at the gate's own clock pin, which the tree
# reaches one subtree depth (75 to 220 ps) before the registers behind it.
# Every large setup miss at a gate enable comes from such a gate, and the
# registers behind these gates have setup slack to spare on the paths that
# leave them. Slack at SS on global routes in run r21, before the ECO:
#
#   pattern                   delay  serves                                     costs
#   u_aligner/pkt*            60     packet gate enable from the end search     packet to dispatch and to the
#                                    (-37.1 ps)                                 aligner (+125.3 ps)
#   u_loop_buffer/head_data*  160    loop head gate enable from redirect_valid  every path from the head
#                                    (-103.2 ps)                                register (+215.4 ps)
#
# The leaf balance of the ECO also raises the register mean, and the input
# delays with it, so a gate enable from a port needs more than its miss at
# global route: in run r21 100 ps left the head gate enable at -49.2 ps.
#
# Run r14 also delayed the fill unit's line and read address gates
# (20 ps each) for enables from redirect_valid. The RTL now loads those
# addresses on an allocation without the cancel, so their enables start at
# registers, and the groups are gone. Port registers could take little delay
# in any case: sign-off holds them within 5% of the period (55.5 ps) of the
# register mean.
#
# The clock report holds the registers outside the groups to the 60 ps skew
# limit, and each group to it together with them once what its delay cells add
# is taken back.
set ::ifu_useful_skew {
  u_aligner/pkt*           60
  u_loop_buffer/head_data* 160
}

# Clock gates of a group: the gates above the registers that match its
# pattern (registers without a gate are left out)
proc ifu_useful_skew_gates {pattern} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set gate [ifu_clock_gate_of $inst]
    if {$gate ne ""} {
      dict set gates [$gate getName] $gate
    }
  }
  return [dict values $gates]
}
