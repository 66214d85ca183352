..
   ==========================================================================
   r09_head_path.rst
   Instruction buffer heads taken out of the pop loop
   ==========================================================================

==========================================================
Run r09: Instruction Buffer Heads Out of the Pop Loop
==========================================================

1. Why
======

In runs r06 to r08 the worst setup endpoint after the tree and after global
routing was always a head register of the instruction buffer. Run r08b at
global routing (SS, flow SDC, both corners in one session)::

    Startpoint: u_ibuf/count[2]$_SDFF_PP0_
    Endpoint: u_ibuf/head1[358]$_DFF_P_
       417.6   clock network delay (propagated)
      1612.6   data arrival time
      1469.6   data required time
      -142.9   slack (VIOLATED)

The path runs from the buffer's count through the aligner's end search to
the pop, and from the pop into the select of each head register: 1,195 ps
of logic in a period of 1,111 ps. The heads were also gated, with enables
that carry the pop, and a gate's clock leads the 410 registers behind it by
the depth of its subtree, so the enables failed as well (r08: -76.3 and
-85.6 ps into the gates before repair). No clock shift mends both sides.

2. Change
=========

Commit 08df33d changes two units.

* ``ifu_ibuf``: the two head registers no longer exchange data. An order
  flop (in copies, to share its fan-out) names the register that holds the
  oldest packet, and a pop of one flips it. Each register's next data
  depend on count alone; count, the read slot and the head valid flags are
  formed for every pop value from the flops and picked at one AND-OR.
* ``ifu_ibuf``, head gates: the gates open whenever a head may load, from
  count and ``wr_possible`` alone, and the late pop picks at each data
  input between the new packet and the one held. The pick is written as
  gates, so that synthesis does not turn it into another clock gate (the
  synthesized netlist has 46 clock gates against 45, the new one in the
  aligner, and the head registers clock from the two head gates).
* ``ifu_aligner``: the exit and target-buffer halfwords are compared with
  every halfword position on the head flops, ahead of the end search, and
  the one-hot end picks the result at one AND-OR.

3. Runs
=======

Both runs used the flow of commit 18eade9 at six threads.

r09a took the first two items without the gate change (the pop still in
the gate enables) to the tree. Placed, every path class passed (+2.7 ps,
TNS 0). After the tree, before repair, the head gate enable read -334.4 ps,
the gate's clock leading its registers as before, and repair had reached
-162.3 ps after 100 iterations when the run was stopped.

r09b is commit 08df33d, with the gates opened from count and
``wr_possible``. Path classes (slack in ps):

==============================  ==========  ==========  ==========
Class                           r08         r09b        r09b
                                placed      placed      tree
==============================  ==========  ==========  ==========
redirect to SRAM                +9.9        +23.0       -
target-buffer loop              +41.0       +62.1       -
SRAM read to buffer             +129.8      +84.3       -
aligner loop                    +19.3       +128.4      -
packet to dispatch register     +178.5      +203.6      -
dispatch_ready fan-out          +154.5      +163.5      -
input ports                     +1.1        +12.8       -
output ports                    +152.5      +183.7      -
any                             -38.9       -9.1        -69.3
TNS (ns)                        -13.7       -0.4        -30.6
hold (ps)                       -5.6        -           +5.0
==============================  ==========  ==========  ==========

After the tree and repair, r08 read -96.1 ps and TNS -65.6 ns with 1,340
failing endpoints; r09b reads -69.3 ps and TNS -30.6 ns with 957. Before
repair the figures were -280.4 ps and -372.1 ns in r08, -169.7 ps and
-248.5 ns in r09b. The worst endpoint after repair is now a ring register
of the buffer (``u_ibuf/g_ring[4].stored[44]``); a head register is worst
before it. Hold repair took 672 buffers to reach +5.0 ps (751 in r08).

Global routing of r09b did not clear overflow: after 30 extra iterations 7
overflows were left (M4 1, M6 6), all between x = 27.4 and 28.5 um and
y = 25.7 and 36.5 um, on the head, cache-way and write-packet data nets,
with 874,389 um of wire (842,810 in r08b). The stage stopped with
GRT-0116.

The tree database was routed globally once more outside the flow, with
the same layer reserve and congestion allowed, for the path classes
(``ifu_paths_grt.rpt`` of that session; SS, both corners loaded):

==============================  ==========  ==========
Class (slack, ps)               r08b        r09b
==============================  ==========  ==========
redirect to SRAM                -85.3       -39.7
target-buffer loop              -20.4       +38.4
SRAM read to buffer             +105.4      +23.7
aligner loop                    -70.1       -5.0
packet to dispatch register     +52.3       +130.0
dispatch_ready fan-out          +14.2       -16.5
input ports                     -103.3      -57.4
output ports                    +119.6      +35.6
any                             -142.9      -111.6
TNS (ns)                        -102.8      -64.3
hold (ps)                       -32.0       -29.1
==============================  ==========  ==========

The worst path of r09b runs from the first head's valid flag through the
aligner's end search to the pop (1,218 ps), then through four buffers of
the pop's fan-out to a head register's data select. Its capture clock
arrives at 361.6 ps and its launch clock at 431.6 ps: the head registers
sit behind their gate, whose subtree the tree builder clocks 70 ps early,
and without that the path would miss by 42 ps. The flow's late-gate step
found both sides failing (into the heads -53.6 and -52.5 ps, out of them
-19.0 and -19.9 ps) and gave no later clock.

The same tree database was routed globally once more outside the flow with
less held back on the two horizontal layers of the overflow (M4 0.10 in
place of 0.15, M6 0 in place of 0.05) and congestion allowed: it ended
without the congestion warning (GRT-0115) that the first routing gave, with
the same worst slack (-111.6 ps) and TNS -63.3 ns. The router's own lines
on overflow were not written to that session's log, so the figure of 0
rests on the missing warning. The flow's settings (flow/route.mk) now hold
these values.

4. Function
===========

On commit 08df33d the sign-off command's function checks (``--only
lock,design,bench,coverage,mutants,goals``, in a checkout without the lock
to compare, so lock was not applicable) passed: 16 of 16 bench items,
cache 0.997 EP a cycle, loop 1.000, redirect 4 cycles; 99.4% of lines and
99.0% of branches; 27 of 30 and 19 of 20 mutants. The survivors are in the
test plan; one is new (mutant 25, the prediction fields of a bus-error EP).
The CI run of a clean clone of 08df33d passed the same checks with the lock
compared, and the placement checks of ``--early``. On 08df33d the
four-state reset simulation passes (no unknown control output in 4,305
core and 1,902 AHB samples) and the depth sweep gives 0.997 EP a cycle at
each depth from 4 to 8.

5. Next
=======

* Global routing in the flow with the new reserve, to confirm the overflow
  figure from the router's own report.
* The gates' lead on their registers, which every enable path still loses
  (the loop buffer's head gate and the fetch-address gates among them), and
  which the paths into gated registers lose as well.
* The pop's fan-out to the 820 head data selects (four buffers).
* The whole pass of commit 08df33d to GDS and its sign-off run.

6. Not checked
==============

r09a was stopped in the tree stage's repair. r09b was not routed in detail.
