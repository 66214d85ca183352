..
   ==========================================================================
   r21_port_fixes.rst
   New layout of the RTL with the six port fixes
   ==========================================================================

==================================================
Run r21: New Layout of the RTL with the Port Fixes
==================================================

1. Why
======

Directed cases at the ports found six faults in the RTL of d292b71 (design
review, section 7, U1 to U6). The RTL was mended in commits aef92ef to
d02f63c, each with a bench case that fails on d292b71 and passes on the
mended RTL, so the design was laid out again from synthesis, once. The virus
gained the fill path's activity in the same run (design review, U7), judged
by ``make virus-fill`` on the new layout.

The flow is that of r20 (commit c101110) with one repair and two settings
found in this run, each below: the renumbering marks every supply pin
special (9bc6dd5), and the ECO's useful-skew groups were set from this run's
global-route paths (eccf4a8, 2d0d5e7).

2. Commands and times
=====================

On the machine of r20, with ``build/`` empty at the start, at 12 threads:
``make eco FLOW_WORK=build/flow ECO_WORK=build/flow_eco FLOW_CORES=12``,
then ``make views``, the views committed, and the whole sign-off run and the
project's scripts as ``make signoff`` runs them, by hand on the committed
views.

==================  ==========  ==========================================
Stage               Minutes     Note
==================  ==========  ==========================================
synthesis           2.2
floorplan           0.8
placement           7.5
tree                25.4        ends at -94.2 ps setup
balance, renumber   about 8     first pass stopped at the DEF check
global route        13.8        -103.2 ps, no overflow
detailed route      46.4        0 violations after 7 passes, 24.5 GB
final               2.0
ECO, first pass     about 28    stopped after its hold repair (below)
@@ECO@@
==================  ==========  ==========================================

3. Placement and the tree
=========================

At placement, on ideal clocks, the redirect, target-buffer and aligner
classes gained 10 to 56 ps on r20, the SRAM read into the buffer lost 19 ps,
and the worst endpoint read -1.7 ps (``runs/excerpts/r21_grt_paths.txt``).
The RTL adds no logic level to the aligner loop: the exit form is folded
where the packet is written into the buffer.

==============================  ==========  ==========
Class (slack at SS, ps)         r20         r21
==============================  ==========  ==========
redirect to SRAM                +8.6        +29.8
target-buffer loop              +25.6       +35.9
SRAM read to buffer             +108.9      +90.2
aligner loop                    +72.2       +128.7
any                             +1.1        -1.7
==============================  ==========  ==========

The tree stage ended at -94.2 ps with 12.1 ns of endpoint TNS, against
-31.9 ps and 1.09 ns in r20. The worst endpoint is the loop head gate
enable from ``redirect_valid`` in both. In r21 the gate's clock pin is 222
ps before the register mean (196 ps in r20), and its enable path carries one
more buffer after the head capture gate, which now also drives the select of
the head counter register (U4). A later form of that fix keeps ``redirect_valid`` off the head
counter's load. It was written after this run had started and was not laid
out, so the RTL of this run is the earlier form.

The first balance pass stopped at the renumbering's DEF check: one
placement buffer's supply pins lacked the special mark, so the written DEF
also listed them under NETS, and the database read back from it did not.
The check caught it. The renumbering now marks every supply pin special
before it writes the DEF (9bc6dd5; the second pass marked 2), and the
second pass went through.

4. Global routing
=================

The balance put 687 delay buffers on early leaves and left a register
spread of 66.0 ps (r20: 54.8). Global routing had no overflow (772,499 um).
The repair on global routes ended at -103.2 ps with 12.3 ns of endpoint TNS
(r20: -55.2 ps, 0.54 ns):

==============================  ==========  ==========
Class (slack at SS, ps)         r20         r21
==============================  ==========  ==========
redirect to SRAM                +45.7       +1.3
target-buffer loop              +46.3       -13.0
SRAM read to buffer             +64.7       +39.4
aligner loop                    +27.0       +18.3
packet to dispatch register     +159.3      +125.3
dispatch_ready fan-out          +24.6       -32.3
input ports                     -31.7       -103.2
any                             -55.2       -103.2
==============================  ==========  ==========

Of 681 endpoints below 0 ps, 656 are registers captured from ports or
gates (cache replacement bits, the predicted return stack, the buffer read
position, the loop row flags), most between -10 and -30 ps, and three are
gate enables: the loop head gate (-103.2 ps), the packet gate (-37.1 ps) and
the dispatch gate (-32.3 ps). Every path from the head register had +215.4
ps and every path from the packet register +125.3 ps, so the ECO's
useful-skew groups were raised from 60 to 100 ps (head) and from 40 to 60
ps (packet) before the ECO ran (eccf4a8).

5. The ECO
==========

The first ECO pass read -113.4 ps on the routed extraction. After its
clock changes (524 leaves delayed with 571 cells, the two groups) it read
-49.3 ps, and after the setup repair -49.2 ps at the loop head gate enable,
with 0.19 ns of TNS over 65 endpoints. The group's five cells had moved the
gate's slack by 64 ps, not 100: the leaf balance raises the register mean,
and the port input delays, which are taken at that mean, with it. Most of
that path's cells are SLVT already, so the threshold swap could not have
closed it. The pass was stopped, the head group raised to 160 ps (2d0d5e7,
with +215.4 ps on every path from the head register at global route), and
the ECO run again.

@@ECO2@@

6. Sign-off
===========

@@SIGNOFF@@

7. Virus with the fill path
===========================

@@VIRUS@@

8. Not done or not met
======================

@@OPEN@@
