..
   ==========================================================================
   r04_ci_placement.rst
   Placement of commit 8a34d16 in the CI configuration
   ==========================================================================

==========================================================
Run r04: Placement of Commit 8a34d16, CI Configuration
==========================================================

1. Run
======

The RTL of commit 8a34d16 (depth 8) was placed by ``make ci`` in a fresh
clone, with eight threads for the flow, as CI runs it. Against run r03 it
adds two fetch-address changes: a pairing loop wrap now waits a cycle for
row 0 of the loop buffer instead of going to the cache (commit 52cf3a7,
which mended the two-FP loop replay at depth 8), and that wait is decided
from F2's registers alone (commit 8a34d16). An intermediate placement of
commit 52cf3a7 had shown the wait on the cache enable path, at -135 ps
during repair, through the tag compare and the fill reply.

2. Result
=========

The path classes compare with run r03 as follows (ideal clocks, placement
parasitics, SS).

===========================  =========  =========
Path class                   r03 (ps)   r04 (ps)
===========================  =========  =========
any (WNS)                    -29.9      -89.8
input ports                  -3.3       -40.3
redirect to SRAM             +5.0       +1.9
target-buffer loop           +8.5       +25.0
aligner loop                 +9.4       +76.8
SRAM read to buffer          +85.2      +71.2
packet to dispatch register  +150.3     +153.2
dispatch_ready fan-out       +148.9     +161.6
TNS (ns)                     -3.9       -31.9
===========================  =========  =========

The worst path now starts at the loop-end register and runs through the
loop-end compare and the wrap decision into the next fetch address, then
through the cache's array select to a tag macro::

     63.1   63.1 ^ u_fetch_addr/loop_end[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     41.3  328.5 v u_fetch_addr/_3961_/Y (XNOR2x2_ASAP7_75t_SL)
     58.6  830.1 v u_fetch_addr/_5600_/Y (AO221x2_ASAP7_75t_SL)
     63.2 1100.7 v u_icache/rebuffer15698/Y (BUFx12f_ASAP7_75t_SL)
     20.1 1120.8 v u_icache/g_way[0].u_tag/u_macro/addr_in[2] (fakeram7_256x32)
                  -89.8   slack (VIOLATED)

The input-port class is again ``redirect_valid`` into the return stack's
speculative count and pointer.

3. Diagnosis
============

Runs r03 and r04 differ in RTL only by the row-0 wait, which is not on the
worst path, and in thread count (six against eight), which changes global
placement. The loop-end compare is computed from F2's address after the
tag and target-buffer results are known, so it sits in series with the
select of the next fetch address. It can be computed from the F1 address a
cycle earlier and registered with the F2 state, which takes it off the
path. The return stack should take the redirect through its own register
rather than through the flush gating of push and pop.

4. Not checked
==============

No clock tree, hold repair or routing was run. The fixes named in section 3
are not made yet, so the trial-netlist bound of -55 ps is missed at this
commit.
