..
   ==========================================================================
   r12_frozen_pass.rst
   Whole pass of the frozen RTL in the frozen outline
   ==========================================================================

=====================================================
Run r12: Whole Pass of the Frozen RTL, Frozen Outline
=====================================================

1. Why
======

Run r10 signed off the frozen RTL (08df33d) in the earlier outline, and run
r11 took it to global routing in the frozen one. Run r12 takes it through
every stage to GDS in the frozen outline (core 126.360 x 201.960 um, die
128.520 x 204.120 um) at 12 threads, with the fixes that the r10 sign-off
and the r11 reports called for, and runs the whole sign-off on it.

2. Changes
==========

Commit 2275814 (flow only):

* The bimodal counter macro, where every IR point over the limit lay in
  r10, gets a macro grid of its own with M5 pairs at half the pitch, and an
  M7 pair of its own over the macro. A query of the floorplan database:
  6 VDD M5 straps over the macro against 3, 42 M5-M6 vias against 18, and
  14 M6-M7 vias against 7.
* The flow's timing repair at global route runs again, bounded by the hook
  in ``flow/grt_setup.tcl``: setup for at most 300 iterations on the worst
  5% of failing endpoints, then hold with a 5 ps margin and at most 5% more
  cells. In r10 setup fell from -81.0 ps after the tree to -132.8 ps at
  global route without it.
* The tree stage writes the hold endpoints below the margin by class,
  before its repair (``ifu_hold_classes_cts.txt``).

3. Placement and tree
=====================

Placement: setup -38.5 ps and TNS -8.8 ns with ideal clocks (r11 -26.1 ps,
r10 -5.9 ps), the worst a head register of the instruction buffer. The
floorplan check on ``3_place.odb`` passed every item: 57,380 cells, 49.6%
of the core less macros after repair, SLVT 22.3%.

Tree: 803 clock buffers. After the tree and before repair setup read
-131.4 ps. After repair -76.8 ps and TNS -54.6 ns (r11 -78.9 ps), with 71
buffers and 576 cells resized. The late-gate rule added one buffer at each
head gate (head 0: into -93.8 to -77.7 ps, out -38.5 to -55.1 ps). SRAM
clock pins lay from -15.2 to +7.1 ps of the register mean at SS on
placement parasitics.

Hold repair took 2,537 buffers to +4.9 ps. The class report before it
shows where they went::

    Hold endpoints below 5.0 ps before the repair after the tree: 2558
    class                            count   worst_ps  worst_endpoint
    register D from a port             215      -58.5  resolve_target_q[1]$_DFF_P_/D
    scan input                        2058      -50.7  u_fetch_addr/f2_fp_addr[2]$_DFFE_PP_/SI
    scan input from a port               1      -25.8  u_core_rst_ahb/meta$_DFF_P_/SI
    macro or other pin                 260       -9.2  u_icache/g_way[0].u_data_low/u_macro/wd_in[0]
    register D                          24       -3.4  u_dispatch/dispatch_instr[147]$_DFF_P_/D

A query of the tree database found 2,066 of the 8,159 scan hops buffered,
1,447 of them between flops less than 2 um apart. Such a hop launches a
QN into the next flop's SI with no logic between. Without its buffer, one
such hop (``u_dispatch/dispatch_instr[221]`` to
``resolve_exit_pc_q[27]``, launch 7 ps before capture at FF) measured
+6.3 ps at SS in a separate session: 62.8 ps of clock to QN against 8 ps
of uncertainty and 8.5 ps of library hold. So most hops lie within a few
picoseconds of the 5 ps margin, and the count swings with small changes
in the tree (526 in r10, 2,892 in r11). This was not changed.

An earlier clock for the order flops (their leaves moved to an earlier
tree net through a buffer of their own) was tried in the tree stage. It
found the order flops at 424 ps and the heads at 421.6 ps on placement
parasitics, moved the order flops to 454 and 463 ps, and was reverted by
its own check (setup -131.4 to -131.5 ps, TNS -86.5 to -128.6 ns). The
pass continued from a copy of the stage with the rule set to match no
register, and the rule was then taken out of the flow, so the committed
flow gives the same tree.

4. Global routing
=================

The scan-port step buffered 7 ports. The first global route ended with no
overflow and 802,081 um. Its repair on the global routes' parasitics:

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Setup WNS (ps)                   -126.7      -129.0
Setup TNS (ns)                   -98.8       -89.0
Failing endpoints                1,910       1,606
Hold (ps), 610 endpoints below   -           +5.0
===============================  ==========  ==========

Setup repair inserted 13 buffers and resized 262 cells (217 of them to a
lower threshold) without moving the worst endpoint, a head register. Hold
repair inserted 622 buffers. The stage took 1,102 s.

The path classes after the stage (``ifu_paths_grt.rpt``, SS, flow SDC):

==============================  ==========  ==========
Class (slack, ps)               r10         r12
==============================  ==========  ==========
redirect to SRAM                -35.1       -54.2
target-buffer loop              +26.1       +34.8
SRAM read to buffer             +154.6      +107.2
aligner loop                    +10.8       +33.0
packet to dispatch register     +124.3      +91.3
dispatch_ready fan-out          +26.5       -7.0
input ports                     -71.1       -73.1
output ports                    +180.7      +170.2
any                             -132.8      -129.3
==============================  ==========  ==========

The global routing stage ran twice. A second ``make`` was started while the
first was still in its reports hook, before its database was written, and
the first database was lost. The rerun gave the same figures, iteration
for iteration.

5. Detailed routing and the final stage
=======================================

Detailed routing on M2 to M7 at 12 threads converged in eight passes, 55
minutes in all (excerpt ``runs/excerpts/r12_detailed_route.txt``;
r10: 1 h 36 min)::

    0th optimization iteration   23,657 violations   14 min 01 s
    1st optimization iteration    4,591              18 min 58 s
    2nd optimization iteration    3,383              13 min 06 s
    3rd optimization iteration       82               6 min 24 s
    4th to 6th (guides tiles)    4, 3, 3
    7th (stubborn tiles)              0               1 min 32 s

Wire 674,337 um with 742,250 vias, and the router's antenna check found no
violation. The whole flow took 6,903 s of stage time (r10: 10,190 s). The
flow's final picture of the ECO's database (section 9), halved, is
``runs/pictures/r12_final_layout.png``.

6. Sign-off run
===============

``signoff run signoff/ifu.toml -j 13 --record`` (signoff 1.6d) on the
routed database of r12, every check, modes ``func`` and ``shift``, SS, TT
and FF, 17.5 minutes. The tool's last line::

    SIGNOFF FAIL ifu (not signed off): 25 passed; failed: ir, clocks; open:
    slack, electrical; not applicable: frozen, antenna, levels, faults, record

IR and the clocks' port-skew item now pass, and they counted as failed only
because their pending rows had nothing left to cover::

    fail pending/*: nothing fails under the pending row ifu:ir:*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row
         ifu:clocks:port_skew/*: remove the row

The static drop is 2.24% on VDD and 2.13% on VSS at the virus power of
85.3 mW at SS (r10: 2.71% and 2.54%). The worst VDD point is still at the
counter macro (91.6, 185.4 um). The maps under ``runs/pictures`` are of the
run after the ECO (section 9), which gave the same worst drops. Both rows
are removed.

The items that miss, as the tool gives them (pending reasons left out)::

    fail setup/func/SS: -0.12873 ns (at least 0), u_ibuf/order[19]$_SDFFE_PP0P_/QN
         to u_ibuf/head_b[9]$_DFF_P_/D; 1291 of 17528 endpoints miss, by 77.16 ns in all
    fail hold/func/SS: -0.00617 ns, load_return_in_data[105] to
         u_load_return/out_data[105]$_DFF_P_/D; 3 of 17520 endpoints miss
    fail hold/func/TT: -0.006947 ns, the same path; 3 of 17520 endpoints miss
    fail hold/func/FF: -0.008405 ns, load_return_in_data[42] to
         u_load_return/out_data[42]$_DFF_P_/D; 10 of 17520 endpoints miss
    (hold in shift: the same figures)
    fail slew/func/SS: 31 pins over; worst u_load_return/out_data[146]$_DFF_P_/D 0.3409 ns
    fail slew/func/TT: 12 pins over; worst u_ibuf/g_ring[5].stored[132]$_DFF_P_/SE 0.3302 ns
    fail slew/func/FF: 40 pins over; worst u_btb/_4901_/A1 0.3461 ns
    fail slew/func/TT (clocks): 102.84 ps (at most 60),
         u_ibuf/g_ring[3].stored[303]$_DFF_P_/CLK; 3 of 8167 pins over

Passing: lock, rebuilt, placement, size, structure, grid, design,
crossings, parasitics, corners, equiv, lvs, coverage, bench (16 items),
routing, gatesim (24), macros (23), drc, power, mutants, rtl, exceptions,
constrained (19), sdc (21) and goals. The run's figures (cell area 8,474.9
um2, wire 674,338 um, power 85.3 mW) were recorded in ``runs/signoff.csv``
and then replaced by those of the run after the ECO.

Against r10: setup -136.3 to -128.7 ps (1,040 to 1,291 endpoints, TNS -67.8
to -77.2 ns); hold at FF -20.2 to -8.4 ps (149 to 10 endpoints); IR met;
port skew met; register clock pins over 60 ps 2 to 3; signal slew pins at
SS 25 to 31, at FF 11 to 40, each within 27 ps of the limit.

The worst setup path (``runs/excerpts/r12_signoff_paths.txt``) launches at
an order flop, whose gated clock arrives at 418.6 ps, and captures at a
head register whose clock arrives at 345.4 ps (1,456.4 ps less the period,
early derate applied), 27.1 ps of reconvergence pessimism back. On the
tree stage's placement parasitics the two had arrived within 3 ps. The
order flops' own inputs have about 700 ps of slack on the routed database.

Own scripts on the final database: clock report FAIL on one row, the SRAM
clock pins at SS (6 of 11 more than 30 ps before the register mean, worst
-45.3 ps at the way-1 tag macro, where the tree stage had estimated -15.2
to +7.1 ps; 0 of 11 beyond 30 ps at FF). Skew 101.9 ps at SS and 70.3 ps
at FF, SLVT 22.0% of 61,791 cells; excerpt
``runs/excerpts/r12_clock_report.txt``. Scan shift on ``6_final.v``:
PASS, 8 chains with 8,167 flops.

7. Diagnosis
============

* The tree stage's clock arrivals, on placement parasitics with the M5
  wire estimate, differ from the routed ones by tens of picoseconds in
  both directions: the order flops against the heads by 70 ps, the SRAM
  clock pins by 30 to 50 ps. The late-gate rule and the SRAM source choice
  act on those estimates. Global route, whose figures came within 1 ps of
  the routed ones for setup, is the place to check them again.
* Setup between head registers, which does not depend on skew, misses by
  60 to 74 ps on the routed database: about 1,100 ps of logic from a head
  through the aligner's end search and the pop back to a head data select.
* Hold: all remaining misses are load-return registers fed straight from
  their input port, which the repair at global route left at +5 ps on its
  own parasitics.

8. Clock and hold ECO on the routed database
============================================

``flow/eco.tcl`` (``make eco``, 12 threads) works on a copy of the final
results in ``build/flow_eco`` with the flow's extraction of the final
layout. It acts on the first diagnosis point of section 7 with routed
parasitics, then repairs hold, and routes incrementally.

* Order flops: the gate that clocks them (``u_ibuf/_41330_``) was tried on
  each net up its source's chain of buffers, and the net with the best
  worst setup slack was kept. Two delay buffers up (``delaynet_25``) it
  gave -59.9 ps against -130.3 ps on the flow's extraction, TNS -18.3
  against -78.2 ns. One level gave -69.0 ps, three -79.3 ps, four and more
  -107.2 to -170.5 ps.
* SRAM clock pins beyond 20 ps of the mean: three, each about -25 ps on
  the flow's extraction and the constraints' mean. No net of the ungated
  tree brought one nearer by 5 ps, so all kept their source.
* Hold after the move: -47.4 ps. The repair on the extracted parasitics
  met 124 endpoints with 128 buffers, to +3.0 ps.
* Routing, as in ``runs/excerpts/r12_eco.txt``: the routed cells locked
  while the new ones were legalized, one sweep of the die and then passes
  over the markers, 991, 21, 2, 2 and 0 violations, about 24 minutes
  with pin access. The whole ECO took 33 minutes.

The ECO ran twice before this. The first stopped on a Tcl error in the
SRAM step. The second read the global routes' estimate with the extracted
parasitics over it, and the hold repair stopped at once on EST-0104 with
hold at -47.4 ps. That run was stopped in its routing, and the script now
keeps the extracted parasitics alone. The routing sequence (no wire removed
except on the two nets whose clock pin moved, one sweep then marker
passes, no extraction before routing) comes from a study on test designs
of the platform of 10,000 to 19,000 cells, where it took a third of a full
route with no violation left.

9. Sign-off run after the ECO
=============================

``signoff run signoff/ifu.toml -j 14 -D flow=build/flow_eco --record`` on
the ECO's database (ECO of commit 49cd460), every check, both modes, SS, TT
and FF, 21.5 minutes beside the clock report. The tool's last line::

    SIGNOFF FAIL ifu (not signed off): 26 passed; failed: slack; open:
    clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Slack failed because the hold row of the pending list had nothing left to
cover (``fail pending/hold/*: nothing fails under the pending row
ifu:slack:hold/*: remove the row``); the row is removed. The items that
miss::

    fail setup/func/SS: -0.059686 ns (at least 0), u_ibuf/head_a[66]$_DFF_P_/QN
         to u_ibuf/head_b[9]$_DFF_P_/D; 1157 of 17528 endpoints miss, by 18.65 ns in all
    fail slew/func/SS: 31 pins over; worst u_load_return/out_data[146]$_DFF_P_/D 0.3411 ns
    fail slew/func/TT: 12 pins over; worst u_ibuf/g_ring[5].stored[132]$_DFF_P_/SE 0.3302 ns
    fail slew/func/FF: 40 pins over; worst u_btb/_4901_/A1 0.3461 ns
    fail slew/func/TT (clocks): 103.31 ps (at most 60),
         u_ibuf/g_ring[3].stored[303]$_DFF_P_/CLK; 3 of 8167 pins over
    (shift: the same figures)

==========================  ===============  ===============
Figure                      r12              r12 after ECO
==========================  ===============  ===============
Setup WNS, SS (ps)          -128.7           -59.7
Setup TNS, SS (ns)          -77.2            -18.7
Failing setup endpoints     1,291            1,157
Hold WNS (ps)               -8.4 (FF)        +1.8
IR drop VDD / VSS           2.24% / 2.13%    2.24% / 2.13%
Power at SS (mW)            85.3             85.3
Cell area (um2)             8,474.9          8,488
Wire (um)                   674,338          674,770
==========================  ===============  ===============

Every other check passed as before, DRC, LVS, routing and gatesim among
them. The same command again with the hold row removed (``-j 10``, beside
CI, 28 minutes) gave the same figures and the line::

    SIGNOFF OPEN ifu (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, levels, faults, record

The worst setup path now runs between two head registers, whose
clocks come from one gate tree, so skew no longer helps it
(``runs/excerpts/r12_eco_signoff_paths.txt``). ``runs/signoff.csv`` holds
the figures of the second run.

Own scripts on the ECO's database: clock report FAIL on the SRAM clock
pins at SS (6 of 11 beyond 30 ps, worst -45.5 ps; at FF -29.0 ps, none
beyond), skew 102.2 ps at SS and 70.5 ps at FF, SLVT 21.9% of 61,919 cells
(``runs/excerpts/r12_eco_clock_report.txt``); scan shift on ``6_final.v``
PASS, 8 chains with 8,167 flops. The IR maps of the ECO's run are
``runs/pictures/r12_ir_VDD.png`` and ``r12_ir_VSS.png`` and the flow's
final picture of the ECO's database is ``runs/pictures/r12_final_layout.png``.

The SRAM step of the ECO and the clock report disagree on the pins'
offsets (-25 against -45 ps): the ECO counts from the constraints' mean on
the flow's extraction, the report from the registers' nominal mean on the
same extraction. Which mean the 30 ps rule of the specification means was
not settled here.

Hand-off views: ``scripts/views.sh`` (``make views``) on the ECO's
database, PASS: GDS, abstract LEF (macro ``ifu``, 128.52 by 204.12 um),
Liberty at the slow and the fast corner, netlist, SPEF and the three SDC
files under ``build/views``. They were not read back into a test design.

10. Next
========

* Setup between the head registers: about 1,100 ps of logic in a loop that
  no skew helps. The sign-off path is the report reason for an RTL change
  after freeze.
* Check the tree at global route, whose parasitics matched the routed
  setup figure within 1 ps, for the late-gate rule, the SRAM source choice
  and the order flops' gate, rather than only after routing.
* Signal slew (each pin within 27 ps of the limit) and the ring slot's
  clock leaf (103.3 ps).
