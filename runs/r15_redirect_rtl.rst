..
   ==========================================================================
   r15_redirect_rtl.rst
   The redirect taken at data inputs, the balance's trunk nets, and a whole
   rebuild from a clean checkout
   ==========================================================================

==================================================================================
Run r15: The Redirect at Data Inputs, Trunk Nets in the Balance, a Clean Rebuild
==================================================================================

1. Why
======

The whole sign-off run of r14 read SIGNOFF OPEN with setup as the one open
class (design review, section 4): -18.8 ps at SS at six endpoints. Three
of them ran from ``redirect_valid`` into the fill unit's read and line
address gate enables (-18.8 and -12.8 ps) and into the instruction buffer
count (-6.6 ps). Three ECO attempts in r14 (useful skew at the gates,
setup repair with buffering, delays on early capture leaves) had reached
that figure, and the useful skew of the fill gates was bounded by the port
window of their port registers. The cause lies in the RTL: the cancel that
a redirect raises entered each gate's enable, which the tree checks at the
gate's own clock pin, 75 to 180 ps before the registers behind it.

Run r15 changes the RTL at that cause, with the r14 sign-off path as the
report reason, and rebuilds every stage with ``make signoff`` in a clean
clone of the repository, at 12 threads.

2. RTL (commit d292b71)
=======================

* The fill unit loads its line addresses on an allocation that leaves the
  cancel and the invalidate out (``alloc_try``), and its read address in
  every cycle with no read waiting, since ``axi_araddr`` is seen only with
  ``axi_arvalid``. A line entry loaded in a cancelled cycle is marked
  empty. The enables of both gates now start at registers.
* The instruction buffer's write valids leave the flush out (the fetch
  unit's ``advance``), and the count takes the clear as its last select.
* The useful-skew groups of the fill addresses are removed
  (``flow/useful_skew.tcl``, specification section 5.1).

Function on the RTL of d292b71 (``make function``, ``make depth``,
``make reset-4state``): bench 16 of 16 items with the same figures (0.997
and 1.000 EP a cycle, redirect 4 to 5 cycles), depth 4 to 8 at 0.997 each,
four-state reset PASS. The mutant draw of the changed RTL left mutant 3
(the other entry's match dropped from ``alloc_try``) alive; the ``miss``
run now makes that case and catches it (commit 96c97de; test plan,
section 5): 28 of 30 and 20 of 20 caught, 99.4% of lines and 98.9% of
branches. Dropping the empty mark of a cancelled entry is caught by the
``random`` run.

At placement with ideal clocks the worst class is +1.1 ps (TNS 0; r13
+2.0 ps), and the redirect to SRAM class +8.6 ps.

3. The balance on the new tree
==============================

The first rebuild (flow of d292b71) was stopped at global routing. Its
tree had one buffer of the ungated register tree, ``clkbuf_3_1__f_clk_regs``
at the die's centre, driving 17 leaf buffers over 120 um out to the
load-return bank on the west edge. Its wire to the farthest leaves took 150
ps on placement parasitics, and 14 leaves (230 registers) came 100 ps after
the median (a query of the tree database on placement parasitics, r13 and
r15 side by side)::

    leaf arrivals at SS, placement parasitics   r13 tree     r15 tree
    median register                             408.3 ps     412.9 ps
    98th percentile                             459.5 ps     509.8 ps
    latest register                             465.9 ps     524.9 ps

Those leaves set the balance's target, the arrival that 98% of the registers
meet: 586 leaves were early of it, the 500 delay buffers ran out in the
first round, the spread on global routes stayed at 120.6 ps and the repair
at global route read -55 ps with 41 ns of startpoint TNS. The balance now
cuts a net that feeds clock buffers when its wire to the latest load takes
more than 20 ps (``IFU_CLOCK_TRUNK_PS``): the half of its loads farther
from the driver gets a copy of the driver at its centre (commit 87b07c3).
The leaf rounds take the leaves with the largest deficit first.

The second rebuild (87b07c3) was stopped after the balance: four trunk nets
were cut (the target fell from 459.6 to 442.0 ps), but 500 delay buffers
ran out in round 2 with the spread at 87.9 ps. The third (523cce9) allows
four trunk passes and 1,200 delay buffers. From ``ifu_clock_balance.txt``::

    Trunk clkbuf_3_1__f_clk_regs, pass 1: wire 69.6 ps, 9 of 17 loads to a driver of their own 99.1 um away
    Trunk clkbuf_3_0__f_clk_regs, pass 1: wire 35.5 ps, 8 of 17 loads to a driver of their own 81.6 um away
    Trunk clkbuf_3_1__f_clk_regs, pass 2: wire 33.4 ps, 4 of 8 loads to a driver of their own 97.8 um away
    Trunk clkbuf_2_0_0_clk_regs, pass 3: wire 20.5 ps, 3 of 5 loads to a driver of their own 65.6 um away
    Trunk nets split: 5
    round 1   8248 registers on 659 leaves, 342.8 to 461.8 ps, spread 118.9 ps, target 442.0 ps, 471 leaves early, 16 late
    round 2   8248 registers on 659 leaves, 374.1 to 461.8 ps, spread  87.7 ps, 117 leaves early
    round 3   8248 registers on 659 leaves, 406.1 to 461.8 ps, spread  55.6 ps, 5 leaves early
    round 4   8248 registers on 659 leaves, 407.0 to 461.8 ps, spread  54.8 ps, 0 leaves early
    final     676 delay buffers (r13: 243, spread 53.1 ps)

Sixteen leaves stay up to 20 ps after the target; the trunk passes did not
reach them.

4. Tree and global routing
==========================

After the tree and its repair: setup -32.0 ps, endpoint TNS -1.03 ns (r13
-44.1 ps, -3.2 ns), the loop head gate enable the worst; hold +5.0 ps with
2,997 buffers (r13 2,247). Global routing: no overflow, 783,966 um. The
repair on global routes ended at -51.2 ps, endpoint TNS -0.50 ns (r13
-58.4 ps, -1.17 ns), and the hold repair added 1,161 buffers. The path
classes after it (``ifu_paths_grt.rpt``, SS, flow SDC):

==============================  ==========  ==========
Class (slack, ps)               r13         r15
==============================  ==========  ==========
redirect to SRAM                -4.4        +45.7
target-buffer loop              +19.4       +46.3
SRAM read to buffer             +38.6       +64.7
aligner loop                    +18.0       +27.0
packet to dispatch register     +142.2      +159.3
dispatch_ready fan-out          -18.8       +24.6
input ports                     -59.3       -31.7
output ports                    +102.9      +157.1
any                             -59.3       -55.2
==============================  ==========  ==========

The worst endpoints are the packet gate enable (-55.2 ps, from the end
search) and the loop head gate enable (-31.7 ps, from ``redirect_valid``),
the two that the ECO's useful-skew groups serve. No fill or buffer count
path is among the worst classes.

5. Detailed routing and the ECO
===============================

Detailed routing converged in six passes in 44 minutes at 12 threads
(19,129, 3,338, 2,697, 127, 9 and 0 violations). ``make eco`` (excerpt
``runs/excerpts/r15_eco.txt``)::

    Routed, extracted                    setup   -32.3 ps, TNS     -0.0 ns, hold   -1.7 ps
    After the clock changes              setup    -1.8 ps, TNS     -0.0 ns, hold  -51.9 ps
    After the setup leaves               setup    -1.2 ps, TNS     -0.0 ns, hold  -51.9 ps
    After setup repair                   setup    10.2 ps, TNS      0.0 ns, hold  -51.9 ps
    After hold repair                    setup    10.2 ps, TNS      0.0 ns, hold   10.0 ps
    Routing violations left: 0

The leaf pass delayed 56 leaves, the two useful-skew groups took five
cells, the capture leaves 62, and the hold repair 1,680 cells (r14: 2,006).
The stage on the extraction read -90.2 ps on the clock ECO's routes and
-25.6 ps after adding five slew buffers.

6. Whole sign-off of the rebuild
================================

``make signoff`` in a clean clone ran 207 minutes from the balance on (the
clone was made at d292b71, and updated to 87b07c3 and then 523cce9 after
the two stopped tries of section 3; the synthesis to tree stages, whose
inputs those commits do not change, were built once, in about 45 minutes).
The sign-off run in it (not recorded) read::

    SIGNOFF FAIL ifu (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, rebuilt, record; open: slack

* Setup -26.5 ps at SS at three endpoints, TNS 0.029 ns. No path from
  ``redirect_valid`` misses: the fill address gates and the buffer count
  of r14 are met. Hold +5.5 ps; no slew or capacitance pin over.
* Equivalence: 601 registers' next states differ from the synthesized
  netlist (the packet register among them). Gate-level simulation fails
  12 of 24 runs, and power and IR could not run their workload on the
  final netlist.
* ``rebuilt`` compares the committed views, which are those of r14.
* Own scripts on the same database: clock report PASS (register skew
  51.0 ps at SS and 33.8 ps at FF outside the groups, packet group +30.4 ps
  and loop head group +59.7 ps after the others' mean, SRAM pins worst
  +13.4 ps, SLVT 17.4% of 58,459 cells, 52.2% utilization), scan shift
  PASS through eight chains, four-state reset PASS, depth 4 to 8 at 0.997.

The equivalence failure and the worst setup path have one cause, the ECO's
chain-end restore (excerpt ``runs/excerpts/r15_signoff_paths.txt``). The
ECO walks each ``scan_out`` port back through buffers to the tree stage's
new last register and hands every other load on those buffers' nets to the
old last register. On this tree the repair after the tree had put buffers
(``rebuffer18546`` to ``rebuffer18549``) on the new last registers' own
nets, which feed both the scan-out buffers and the registers' functional
loads. The walk went through them and moved five functional loads of
``u_ibuf/read_at[22]`` and ``u_ibuf/g_ring[7].stored[112]`` to
``u_btb/replace[183]`` and ``u_btb/replace[112]``. At placement the
scan-out paths of chains 3 and 4 held only the two port buffers each, so
the tree stage had moved no functional load there and nothing was to be
restored. The restored loads are far from ``u_btb``: the long route needed
four repeaters (193 ps), which is the -26.5 ps path. A trial stage of
setup repair on the extraction reached -1.2 ps on that wrong netlist and was
dropped, since it treated the symptom.

7. Open
=======

* The ECO's restore must only hand back loads of buffers that were on the
  old last register's scan-out path at placement, and the tree stage's
  restitch, the cause of the restore, is still to be fixed. Neither was
  made: each needs the ECO (about 60 minutes) and a sign-off run again.
* The database signed and recorded stays that of r14.
