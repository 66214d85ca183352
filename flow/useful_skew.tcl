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
# reaches one subtree depth (75 to 180 ps) before the registers behind it. On
# the extracted layout of run r13, every setup miss at a gate enable came from
# such a gate, and the registers behind these gates had setup slack to spare
# on the paths that leave them:
#
#   pattern                   delay  serves                                     costs (r13 slack at SS)
#   u_aligner/pkt*            40     packet gate enable from the end search     packet to dispatch (+115 ps)
#                                    (-34.0 ps), end search into the packet
#                                    register (-8.5 ps)
#   u_loop_buffer/head_data*  60     loop head gate enable from redirect_valid  head register to the rows and
#                                    (-27.6 ps)                                 the instruction buffer (+185 ps)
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
  u_aligner/pkt*           40
  u_loop_buffer/head_data* 60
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
