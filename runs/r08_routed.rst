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

==========================================  =========  =========  =========  ==========
Reserve (M2, M3, M4, M5, M6, M7)            M2 demand  M3 demand  M6+M7      Wire (um)
==========================================  =========  =========  =========  ==========
0.20, 0.15, 0.05, 0.10, 0, 0.10 (r08)       190,299    382,904    227,610    807,472
0.45, 0.30, 0.10, 0.15, 0.05, 0.10          150,250    340,652    265,525    818,570
0.55, 0.40, 0.15, 0.20, 0.05, 0.10          126,803    299,562    339,030    839,943
==========================================  =========  =========  =========  ==========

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

5. Detailed routing to the end (r08b)
=====================================

The r08b routing was started again from the same global-routing database at
eight threads and ran to the end in 3 h 02 min (21 h 44 min of CPU), while
other runs shared the machine. Violations after each pass
(``runs/excerpts/r08b_detailed_route.txt``):

======  ===========  ==========
Pass    Violations   Time (min)
======  ===========  ==========
0       27,113       43
1       4,448        65
2       3,778        43
3       115          27
4       2            3
5       0            0.4
======  ===========  ==========

The third pass cleared most of the M2 end-of-line keep-out (1,992 after pass
2, 60 after pass 3). The routed design has 716,043 um of wire (M2 68,182,
M3 180,550, M4 108,938, M5 167,335, M6 72,377, M7 118,659) and no antenna
violation by the router's own check. The final stage filled the rows (67,119
fill cells), extracted the parasitics and wrote the GDS in 5 minutes.

6. Sign-off run
===============

``signoff run signoff/ifu.toml -j 14 --record`` ran on this database and GDS
in a checkout of commit 18eade9, so that the RTL, constraints and
configuration are those of the layout. The tool's lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 70 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  design       14 of 14 items passed, 99 s
    FAIL  structure    4 of 6 items passed, 126 s
    FAIL  crossings    1 of 2 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  bench        16 of 16 items passed, 326 s
    PASS  macros       23 of 23 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 400 s
    FAIL  electrical   0 of 13 items passed, 407 s
    PASS  corners      11 of 11 items passed, 417 s
    FAIL  slack        29 of 36 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 603 s
    PASS  routing      5 of 5 items passed, 1050 s
    PASS  gatesim      24 of 24 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  power        4 of 4 items passed, 1419 s
    PASS  mutants      2 of 2 items passed, 1464 s
    FAIL  ir           0 of 2 items passed, 1565 s
    PASS  rtl          7 of 7 items passed, 1712 s
    PASS  exceptions   3 of 3 items passed, 2745 s
    FAIL  clocks       14 of 16 items passed, 2747 s
    PASS  constrained  19 of 19 items passed, 2747 s
    PASS  sdc          21 of 21 items passed, 2751 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cache_ep_per_cycle=0.997 bench_redirect_cycles=4
       bench_loop_ep_per_cycle=1 synth_cells=53026 die_area_um2=25763
       core_area_um2=25055 cell_area_um2=8042.1 wire_length_um=7.1604e+05
       power_mw=81.713 period_ns=1.111 setup_slack_ns=-0.15055
       hold_slack_ns=-0.040745 timed_endpoints=36945 exceptions=8
       excepted_endpoints=5210 max_delays_ns=11.111
    SIGNOFF FAIL ifu (not signed off): 23 passed; failed: structure,
       crossings, ir, slack, clocks, electrical; not applicable: frozen,
       antenna, levels, faults, record

The configuration listed neither the constant and unread ports nor the
crossings, so structure and crossings failed on the listing alone. Commit
a2717e9 lists them with the interface's reasons (29 constant AXI address
and attribute outputs, 34 unread inputs, five crossings: two reset
synchronisers, the handshake synchronisers and the held data on both
sides). With those entries both checks pass on this netlist
(``--only structure,crossings``: 7 of 7 items each).

The power check found 81.7 mW for the power virus (``+test=virus``) at SS,
an estimate, since the SRAMs count only their Liberty and the
configuration's figures. The
faults check was not applicable, since the project lists no fault of its
own. The remaining misses:

* clocks: 24 of 8,145 register clock pins over the 60 ps clock slew limit
  at TT, the worst 128.2 ps at a leaf of the first head register's subtree.

* slack: setup at SS in ``func`` misses by 150.6 ps at 2,202 endpoints
  (TNS -103 ns), worst from a head register to a head register of the
  instruction buffer through the aligner (``runs/excerpts/
  r08b_signoff_paths.txt``); setup passes at TT and FF and in ``shift``.
  Hold misses by 25.1, 33.9 and 40.7 ps at SS, TT and FF (18, 31 and 90
  endpoints). The report's five worst at FF are four ring registers of the
  buffer and one load-return register; the worst is a scan input from ring
  slot 1 to ring slot 4, whose gated clocks arrive 78 ps apart.
* electrical: 491 pins over the slew limit at SS (82 at FF), the worst the
  scan inputs of the load-return register at up to 1,055 ps, and three
  outputs over their capacitance limit (up to 64.2 fF against 46.1). The
  chains stitched again after the tree join distant flops with unbuffered
  scan inputs, and no slew repair followed the stitch. A query of the final
  database shows the two worst: the scan input of load-return register 123
  (at y = 20.8 um) hangs on the output of a fill register at y = 186.0 um,
  and that of register 286 (y = 6.8 um) on a ring register of the buffer at
  y = 170.4 um, each hop about 165 um on a net that also drives logic. Those
  two outputs are two of the three over their capacitance limit. Ordering
  a chain by clock arrival alone spans the die; the order wants to keep
  near flops together.
* ir: static drop at the virus power 4.49% on VDD (28.3 mV at 46.1,
  201.2 um) and 2.75% on VSS (17.3 mV at 19.5, 200.3 um), against 2.4%.
  The maps (``runs/pictures/r08b_ir_VDD.png``, ``r08b_ir_VSS.png``) show the
  body of the core at 5 to 10 mV. Of 128,675 VDD points, 587 lie above
  2.4%, all in rows at y = 1 to 6 um, 87 um and 197 to 201 um, next to the
  macros' top and bottom edges and the core edge; the worst are the top two
  rows right of x = 45.6 um, above the way-1 tag macro (44.55 to 52.91 um,
  top at 199.68 um). Its rows lie between the macro's 1 um grid halo and
  the core edge (200.68 to 201.42 um), lower than the 5.4 um pitch of the
  M6 straps. A query of the final database over x = 44 to 60 um,
  y = 199 to 201.5 um found VDD shapes on M1, M2, M3, M5, M7, M8 and M9
  but none on M6, so the M5 pieces there reach no M6 strap and the rows'
  rails are fed only from their ends. The rows at y = 1 to 6 and 87 um, at
  the bottom edge and above the low data macros (top at 86.16 um), were not
  traced.

7. Own scripts on the final database
====================================

* Clock report (``scripts/clock_report.sh`` on 6_final with its SPEF): at SS
  ``core_clk`` registers arrive at 335.5 to 429.6 ps (mean 371.0, skew
  94.1 ps), ``ahb_clk`` 129.9 to 132.8 ps; SLVT 17.9% of 56,709 cells;
  51.9% of the core less the macros in cells. The SRAM clock pins lie at
  -33.6 to +0.3 ps from the register mean, the two low data macros beyond
  30 ps (-32.9 and -33.6 ps); at FF all within 30 ps (worst -20.8 ps). The
  script fails on that row.
* Scan shift (``scripts/scan_shift.sh`` on 6_final.v): 8 chains with 8,145
  flops shift as the chain report states.
* IR maps (``scripts/ir_map.py`` on the sign-off run's voltage files): the
  two pictures named above.
* Layout picture: ``runs/pictures/r08b_final_layout.png``, the flow's own
  picture of the final database, scaled to half.

8. Hold ECO
===========

The scripted hold ECO (``make eco``, flow/eco.tcl of commit 18eade9) was run
once on this database at six threads, with the routed parasitics read at
both corners. Hold repair found 146 endpoints and inserted 137 buffers. The
script then took every placed cell whose name begins with ``hold`` as new,
which also freed 376 earlier cells of that name to move (513 cells, 379
nets to route again); commit 1f5668d tells new cells from the list taken
before the repair. Its detailed routing went back through the whole design: the first
pass took 51 min 47 s and left 1,990 violations (shorts on M5 256, M3 176,
M6 96 and M7 93; M1 spacing 113, where the moved cells stand). The ECO was
stopped in its second pass, so that the session could end between runs, and
no sign-off figure exists for it. A router pass over every net for 137
buffers is what the next ECO must avoid: the moved cells of the old hold
buffers touched 379 nets, and the incremental global routing may have
handed the router more than those.

9. Next
=======

* The same pass on commit 08df33d (run r09), with the slew repair after the
  stitch (commit 1f5668d) and the global-routing reserve of commit 61281a7.
* Chains stitched again after the tree in an order that keeps near flops
  together, so that no hop spans the die.
* A hold ECO whose router works on the changed nets alone, and a sign-off
  run on it.
* M6 over the rows in slivers next to the macros, or no cells there, and
  the drop at y = 1 to 6 um and 87 um traced.
* Setup: the head and ring registers of the buffer, and the early clock of
  the gated branches (94 ps of register skew at SS after routing).
* Clock slew at the leaves of the large gated subtrees, and the SRAM clock
  pins of the low data macros (-33 ps).

10. Not checked
===============

The figures of this run are of commit e47d729, whose RTL is no longer the
repository's. Timing and power rest on the fake SRAM views, which are
typical only, so they are estimates.
