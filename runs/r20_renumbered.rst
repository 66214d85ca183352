..
   ==========================================================================
   r20_renumbered.rst
   First passes with database ids from the DEF, and a clean clone beside
   ==========================================================================

==========================================================================
Run r20: First Passes with Database Ids from the DEF, and a Clean Clone
==========================================================================

1. Why
======

Run r19 found that the tree stage's setup repair gives the same cells other
database ids from one process to the next, and that detailed routing
follows the ids (record ``r19_repeatability.rst``). Since commit 3557040
the balanced tree database is written as DEF and read into a new database
whose ids follow the DEF alone (``flow/renumber.tcl``), before global and
detailed routing. Run r20 is the first full pass with it (r20a, in the
checkout) and, beside it, a second build of the same commit in a fresh
clone with an empty ``build/`` (r20b), to see where the two agree. The
RTL is that of d292b71, as in r16 to r18.

It is also the first pass of the changes that r18 and r19 left untried:
the shared ECO routing procedure, the threshold swap's stop reason, the
project scripts beside ``make signoff``, and the ECO stages' stamps (commit
1c6c4db).

2. Machine, commands and times
==============================

The machine was new to the project at the start of this run (the earlier
one was replaced, and ``build/`` started empty). It ran the flow's stages
about twice as fast as the machine of r18: synthesis 1.7 minutes,
placement 5.7 and the tree stage 21.9, against 4.0, 12.5 and 46.5.

r20a ran in the checkout, at 12 threads: ``make place``, ``make cts`` and
then ``make signoff FLOW_CORES=12 CORES=14``, which the flow's stamps
continue from the tree stage. Its flow inputs are those of the commit
named in each section below. r20b ran in a fresh clone under
``/var/cache`` with an empty ``build/``: ``make grt FLOW_CORES=12`` and,
once r20a's detailed routing had ended, ``make final FLOW_CORES=12``, at
the lowest scheduling priority (``nice -n 19``), so that r20a kept the
machine. The detailed routers of the two builds did not run side by side,
since each holds about 25 GB.

==========================================  ==============
Stage of r20a                               Time (min)
==========================================  ==============
Synthesis                                   1.7
Floorplan, macros, taps, grid               0.7
Placement (global, resizing, detailed)      5.7
Clock tree                                  21.9
Clock balance and renumbering               about 7
Global route with repair                    34.7
Detailed route                              42.6
Fill, final report, GDS                     about 2
Clock ECO, report and GDS                   33
Stage on the ECO's extraction, report, GDS  24
Views                                       4
==========================================  ==============

The global-routing stage of the second pass shared the machine with
r20b's and with the routing tests of section 5; r20b's stages ran beside
r20a's throughout, at the lowest priority.

3. First pass: what the renumbering lost
========================================

The first pass (flow of commit 1c6c4db) renumbered the balanced tree
database of 60,244 instances and 57,068 nets in about 10 seconds, with
its signature and DEF equal. Global routing then read -38.9 ps of setup
at SS (TNS -0.28 ns) and hold -3.9 ps, and detailed routing started with
27,427 violations, against 19,073 in r17. After seven passes it still held
986, most of them on M9 (348 shorts, 186 minimum steps, 86 spacings) and
on the Pad layer (257 minimum cuts, 60 spacings), with 20,956 um of signal
wire on M9 and 448 um on Pad, which carry the grid's top straps and the
bumps.

The block's routing layers, which the floorplan sets to M2 to M7 (clock
M4 to M7), are kept in the database and not in DEF: the renumbered
database had none, so global routing took every layer up to Pad. Both
runs were stopped. A check of every argument-free getter of a sample of
nets, instances, pins and ports, of the technology's layers and of the
library, on the balanced database against its renumbered copy, then
showed what else DEF does not carry:

* the resistance and capacitance that the flow sets on the technology's
  layers M1 to M7 and vias V1 to V8 (zero when read from the LEF);
* the signal type of the SRAM clock pins (clock in the database, signal in
  their LEF);
* 442 end-cap and tap cells locked in the database, which DEF writes as
  FIXED and reads back as firm;
* the wildcard mark of the VDD net, which reading sets.

Commit c101110 puts all of these back and adds the checks to the
signature: the routing layers, the technology's layers, every library
cell and pin, and the getters of the sample (with the global routes left
out, since the routing stage routes anew). On the same balanced database
the renumbered copy then equals the old one in every getter of the sample
(1,349,611 lines), in the technology and library dumps and in its DEF.
``make renumber-test`` now also fails a side file without the routing
layers (23 checks).

4. Second pass (commit c101110)
===============================

The second pass reran the flow of commit c101110 from the balance on.
The renumbered database held the routing layers M2 to M7 (clock M4 to
M7), its signature and DEF equal to the balanced database's.

**Tree and balance** (both passes; the tree stage ran once): after the
tree stage's repair, setup -31.9 ps at SS (TNS -1.09 ns) and hold +2.4 ps
on placement parasitics; the balance on global routes took the register
leaves of ``core_clk`` from a spread of 118.9 ps to 54.8 ps with 694 delay
buffers, as in r16, and put the SRAM clock pins 3.7 to 21.2 ps after the
register mean (target +10 ps).

**Global routing**: the path classes read as in r16, class for class:
worst -55.2 ps at the packet gate enable, TNS -0.54 ns, input ports
-31.7 ps, aligner loop +27.0 ps; 783,966 um of global wire, no overflow;
1,156 hold endpoints below the 5 ps margin before the hold repair.

**Detailed routing**: seven passes (19,302, 3,443, 2,800, 81, 6, 6 and 0
violations; r16: 19,073, 3,319, 2,730, 70, 2, 2 and 0) in 42.6 minutes at
12 threads, 25.3 GB at its peak, with 664,751 um of wire and 675,148 vias
(r16: 664,796 um, 675,329).

**Routed and extracted**, as the ECO reads it before its first change:
setup -32.7 ps at SS, TNS -0.1 ns, hold -4.9 ps (r16: -35.3 ps, -0.1 ns,
-5.6 ps).

**Clock ECO** (``flow/eco.tcl``, ``ifu_eco.txt``)::

    Routed, extracted                    setup   -32.7 ps, TNS -0.1 ns, hold  -4.9 ps
    After the clock changes              setup   -10.6 ps, TNS -0.1 ns, hold -50.9 ps
    After the setup leaves               setup   -10.6 ps, TNS -0.0 ns, hold -50.9 ps
    After slew repair                    setup   -10.6 ps, TNS -0.0 ns, hold -50.9 ps
    After setup repair                   setup    10.4 ps, TNS  0.0 ns, hold -50.9 ps
    After hold repair                    setup    10.5 ps, TNS  0.0 ns, hold  10.0 ps

It delayed 71 register leaves and 62 setup leaves, gave the two
useful-skew gates 2 and 3 delay cells, resized 36 cells for setup and
added 1,723 hold buffers (r16: 10.2 ps and 10.0 ps after the same steps).
Scan chains 3 and 4 end on the same registers and repair buffers as in
r16.

Its incremental routing ended with no violation (2,756, 25 and 0 in its
three passes). On the extraction of its routes the stage of
``flow/eco_extracted.tcl`` read setup -3.2 ps at SS and hold +4.3 ps
(r16: -8.4 ps and +4.9 ps). Its report (``ifu_eco_extracted.txt``)::

    Routed after the clock ECO           setup    -3.2 ps, TNS -0.0 ns, hold  4.3 ps
    After slew repair                    setup    -3.2 ps, TNS -0.0 ns, hold  4.3 ps
    Threshold swap round 1: 29 paths below 10.0 ps, 34 cells to SLVT, setup now 11.5 ps
    Threshold swap stopped: no path below 10.0 ps
    After threshold swap                 setup    11.5 ps, TNS  0.0 ns, hold  5.4 ps
    After hold repair                    setup    11.5 ps, TNS  0.0 ns, hold  5.4 ps

The swap's new stop line (design review, R2) names its reason. The slew
repair added 3 cells, the hold repair none, and the incremental routing
ended with no violation (715, 8 and 0).

**Views and sign-off.** ``make views`` built the views of r20a's
database (LEF and Liberty differ from r17's; the four SDCs and the pin
order are the same), committed in ae29ca6. The sign-off run that
``make signoff`` started compared r17's views in its ``rebuilt`` check
before they were replaced, so it was stopped; on ae29ca6,
``signoff run signoff/ifu.toml --record -j 14 -D flow=build/flow_eco``
gave **SIGNOFF PASS, 29 checks pass** in 18 minutes (excerpt
``r20_signoff.txt``), setup +9.2 ps at SS and hold +6.2 ps at FF, 78.9 mW
of virus power. Beside it the project's scripts passed: views check,
clock report (register skew 52.6 ps at SS, 35.2 ps at FF; SRAM clock pins
worst +14.4 ps at SS, +6.9 ps at FF; SLVT 17.5% of 58,516 cells;
utilization 52.2%) and scan shift (8 chains, 8,304 flops); the four-state
reset and the depths 4 to 8 (0.997 each) ran beside the flow.

5. Where the two builds agree
=============================

Files of the two builds by content (SHA-1), in stage order. "Renumbered"
is the database that routing starts from.

==============================  =============  =============  ======
Result                          r20a           r20b           Same?
==============================  =============  =============  ======
Synthesized netlist             3c6162eb11ca   3c6162eb11ca   yes
Floorplan database              02e01b12bb58   02e01b12bb58   yes
Placement database              0dec48cb43d9   0dec48cb43d9   yes
Tree database (4_1_cts)         ffc51f06e95d   85928289a723   no
Balanced database               6e1c128f90e0   5b053048fb03   no
Renumbered DEF                  08785a12152f   08785a12152f   yes
Renumbered database             99ec4cec0083   99ec4cec0083   yes
==============================  =============  =============  ======

The tree stage again gave the two builds different ids (run r19), and
the balance kept them different; their DEFs are equal, and the renumbered
databases are equal to the byte. The tree stage's SDC (``4_cts.sdc``)
differs in the order of four ``set_timing_derate`` lines for the SRAM
cells, which the writer lists in an order that changes from process to
process; the lines are the same.

**Global routing.** From the equal renumbered databases the two builds'
global-routing stages gave the same route guides (``route.guide``), the
same path-class and hold-class reports, the same ids of every instance,
net and pin (``scripts/db_ids.tcl``), the same DEF, the same SDC lines and
the same global routes in the database. Their databases still differ in
one thing: the pin access step, which runs at 12 threads, gave the access
points of three clock buffers (``clkbuf_0_clk``, ``clkbuf_1_0__f_clk`` and
``clkbuf_leaf_8_clk``) the same places but other ids, so the files are not
equal to the byte (67,249,577 and 67,249,421 bytes).

The first pass's two global-routing databases differed from each other in
the same way (equal ids, DEF and guides, files not equal). On each of them
a detailed routing of its own (the flow's command, 12 threads) gave 27,427
violations after the first pass, the same as the flow's own routing of
r20a; r20a's database also gave r20a's second and third passes again
(8,029 and 5,345). The run on r20b's database was stopped in its second
pass to give r20a's routing the memory. The detailed router builds its own
pin access at its start, and on this evidence does not follow the access
point ids of the database.

**Detailed routing of the second pass.** r20b's detailed routing started
when r20a's had ended, beside r20a's ECO, at the lowest priority. Its first three passes left 19,302, 3,443 and 2,800 violations, as
r20a's did. It was stopped in its fourth pass, at 01:39 UTC, to leave the
machine to r20a's sign-off run (excerpt ``r20_compare.txt``).

6. What it shows
================

* The renumbering makes the database that routing starts from a function
  of its DEF. The two builds' tree stages gave other ids, as in r19, and
  the renumbered databases were equal to the byte; global routing from
  them gave the same ids, DEF, guides and reports, and detailed routing
  agreed in every pass that both builds ended (section 5).
* A copy's check must compare more than what the copier knows to copy:
  the first pass's signature passed while the routing layers, which DEF
  does not hold, were gone. The sample of getters now compares what no
  one listed.
* With new ids and so new routes, the second pass repeats r16 closely:
  global routing class for class, detailed routing within a few hundred
  violations a pass and the same seven passes, the clock ECO +10.5 ps
  (r16: +10.2 ps).

7. Open
=======

* A clean rebuild of this commit that gives r20a's views: r20b was
  stopped in its detailed routing.
* Whether r20b repeats r20a to the end. Two things after the renumbering
  can still differ from one process to the next: the global-routing
  stage's pin access gave three clock buffers' access points other ids
  (which the detailed router did not follow in the first pass's test),
  and the ECO's repairs add cells at 12 threads on the routed database,
  which the renumbering does not cover.
* ``scripts/compare_builds.sh`` compares two builds' work folders stage
  by stage, with ``--deep`` for the ids and DEF of the databases that
  differ; its output for r20a and r20b is the excerpt ``r20_compare.txt``
  (the table of section 5 was made by hand before the script existed,
  and agrees with it).
