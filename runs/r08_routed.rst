..
   ==========================================================================
   r08_routed.rst
   Routed pass of commit e47d729 and its sign-off run
   ==========================================================================

=====================================================
Run r08: Commit e47d729 Routed, with Sign-Off Run
=====================================================

1. Run
======

Commit e47d729 was taken from synthesis to GDS at eight threads with the
flow of commit 94559fb: macro pins on M4 tracks and the counters off the
target buffer's pin edge (run r07, section 5), an own buffer for each SRAM
clock pin, hold repair at a 5 ps margin with the delay cells, and the
per-layer global-routing capacity of run r07. Synthesis was kept from run
r05c; every later stage ran anew.

2. Placement and clock tree
===========================

The floorplan check passes with every macro pin centred on an M4 track. The
origins moved by up to 2.16 um and the counters by 6 um, and the placement
changed with them. The flow's path classes (SS, both corners in one session,
flow SDC) at each stage:

==============================  ==========  ==========  ==========
Class (slack, ps)               placed      tree        global rt.
==============================  ==========  ==========  ==========
redirect to SRAM                +9.9        -           -71.0
target-buffer loop              +41.0       -           +54.0
SRAM read to buffer             +129.8      -           +104.7
aligner loop                    +19.3       -           -69.6
packet to dispatch register     +178.5      -           +47.8
dispatch_ready fan-out          +154.5      -           +12.7
input ports                     +1.1        -           -103.3
output ports                    +152.5      -           +124.9
any                             -38.9       -96.1       -128.4
TNS (ns)                        -13.7       -65.6       -108.3
hold (ps)                       -5.6        +4.8        -20.4
==============================  ==========  ==========  ==========

The worst endpoint is a head register of the instruction buffer at every
stage (``u_ibuf/head1[294]``). The head gates failed on both sides before
setup repair (into -76.3 and -85.6 ps, out of them -139.8 and -130.4 ps), so
no later clock was given. Hold repair at FF found 728 endpoints and inserted
751 buffers, against 1,317 and 1,526 in run r07.

Each SRAM clock pin has its own BUFx12 at the pin, fed from a net of the
ungated tree one buffer ahead of the mean (``ifu_sram_clocks.txt``,
placement parasitics)::

    u_bimodal/u_counters/u_macro                 wclk      407.2      23.4
    u_icache/g_way\[0\].u_data_low/u_macro       clk       366.9     -16.9
    u_icache/g_way\[1\].u_tag/u_macro            clk       411.2      27.4

By the stage's own estimate (clock wires at M5) all eleven pins lie between
-16.9 and +27.4 ps of the register mean of 383.5 ps. The project's clock
report on the same database, with the platform's wire estimate, puts the
mean at 406.6 ps and the pins at -38.0 to -1.1 ps, the two low data macros
beyond 30 ps (``runs/excerpts/r08_clock_report.txt``). The report also gives
105.6 ps of register skew at SS (366.2 to 471.9 ps, 783 tree buffers, 44
gates), 17.9% SLVT cells and 51.9% of the core less the macros in cells.
The shift simulation (``scripts/scan_shift.sh``) on the tree database's
netlist passes: 8 chains, 8,145 flops, as the stage's chain report states.

3. Global routing
=================

Global routing ended without overflow after three extra iterations, with
810,396 um of wire and 36.6% of the derated capacity used (M3 64.9%, M6
13.9%). Pin access found every macro pin on its track: the 1,001 DRT-0418
and 887 DRT-0419 warnings of run r07 are gone.

4. Detailed routing
===================

Detailed routing started from this database at 20:02 and found an access
point for every pin. Its first pass took 41 minutes and left 34,600
violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    350      0    425      0
    EOL                  0   2176      0    636      0    206      0     34
    Metal Spacing       47    814      0   2048      0    237      0    234
    Recheck             14   2572      0   1868      0    972      0    134
    Short                0   2803    135   1292     33    341     43    464
    eolKeepOut           0  12726      0   1992      0   1215      0    510

Its second pass reached 10% in 4.5 minutes. At that rate the routing could
not end, and the sign-off run follow it, before this pass had to stop, so
no routed database, GDS, power, IR or sign-off figure exists for it.

Global routing had held back 20% of M2 and 15% of M3, against the platform's
25%, to clear the hotspot at the way-select channel (run r07), and left the
upper layers nearly empty (M6 13.9%, M7 24.7%). The detailed router then met
M2 at 47% and M3 at 65% of their derated capacity, under cell pins, rails
and via stacks.

The global-routing reserve was read again on this run's tree database, three
sets side by side (overflow cleared in each):

==========================================  ========  ========  ========  ==========
Reserve (M2, M3, M4, M5, M6, M7)            M2 demand M3 demand M6+M7     Wire (um)
==========================================  ========  ========  ========  ==========
0.20, 0.15, 0.05, 0.10, 0, 0.10 (r08)       190,299   382,904   227,610   807,472
0.45, 0.30, 0.10, 0.15, 0.05, 0.10          150,250   340,652   265,525   818,570
0.55, 0.40, 0.15, 0.20, 0.05, 0.10          126,803   299,562   339,030   839,943
==========================================  ========  ========  ========  ==========

Demand is in global-routing track units. The last set is now the flow's
(commit 361a464): it takes a third of the M2 demand and a fifth of the M3
demand to the upper layers, for 4% more wire. The flow's global routing stage
with it (run r08b, same tree database) cleared overflow in 18 extra
iterations with 842,810 um of wire; setup read -142.9 ps and TNS -102.8 ns
(against -128.4 ps and -108.3 ns), the worst endpoint again a head register
(``u_ibuf/head1[358]``), and redirect to SRAM -85.3 ps.

Detailed routing from that database (run r08b) found every pin access point
again and ended its first pass after 32 minutes with 27,113 violations,
against 34,600 in 41 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    226      0    511      0
    EOL                  0   1391      0    167      0    137      0     38
    Metal Spacing       54    416      0    993      0    277      0    265
    Recheck             10   2910      0   2042      0   1072      0    219
    Short                0   1135     50    426     20    390     61    650
    eolKeepOut           0  10245      0    588      0    984      0   1175

Shorts on M2 and M3 fell by 60% and 67%, but M2 end-of-line keep-out stays
the largest class (10,245 against 12,726). It arises where M2 wires end next
to cell pins, so it follows the local cell density more than the global
routing, and the next remedy is in placement (lower density where M2 is
crowded, or padding for the cells with many M2 pins). The pass was stopped
there, in its second pass, so that this session could end between runs.

5. Next
=======

* Detailed routing to the end with the new reserve (27,113 violations after
  the first pass), with the M2 end-of-line keep-out traced to its cells and
  placement density, and judged by the first pass's count.
* Setup at the instruction buffer's head registers, which both the
  count-to-head path and the paths out of the heads fail by about 100 ps
  after the tree: the head registers sit inside the aligner's pop loop, and
  an RTL change that takes pop out of the heads' data inputs is the remedy
  named here. Gated head registers add the gate's early clock to that.
* The whole sign-off run in both modes, the clock report, scan shift on the
  final netlist, the IR maps and the layout picture on the routed database.

6. Not checked
==============

No routed database, GDS, power, IR or sign-off run on the layout came from
this pass. The sign-off command's function and size checks were run on
commit e47d729 (``--only lock,design,bench,coverage,mutants,goals,size``):
all passed, with the figures of the README. The SRAM clock figures are from
placement parasitics.
