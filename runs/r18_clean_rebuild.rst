..
   ==========================================================================
   r18_clean_rebuild.rst
   Rebuild of release 1.0 from a clean checkout with make signoff
   ==========================================================================

=====================================================================
Run r18: Release 1.0 Rebuilt from a Clean Checkout with make signoff
=====================================================================

1. Why
======

Release 1.0 (commit e18a7dc, tag ``v1.0``) is the commit on which the
release run of r17 gave SIGNOFF PASS. Its release bar also asks that
``make signoff`` rebuild the result from a clean checkout, which r17 did
not run (record ``r17_vt_swap.rst``, section 8). Run r18 is that rebuild.
It changes nothing in the design, the flow or the constraints.

2. Command and times
====================

A fresh clone of the repository, checked out at ``v1.0``, with no
``build/`` folder, ran ``make signoff FLOW_CORES=12 CORES=14``, alone on
the machine, from 06:52 to 13:53 UTC on 23 December 2026 (7 hours 1 minute, the make target ending with an error because of the verdict below). The
clone stood in a folder with no locked limits beside it, so the sign-off
command's ``lock`` check read "nothing was compared" (N/A); in the
layout that CI uses it compares them.

======================================  ==============
Stage                                   Time (min)
======================================  ==============
Synthesis                               4.0
Floorplan, macros, taps, grid           1.5
Placement (global, resizing, detailed)  12.5
Clock tree                              46.5
Clock balance on global routes          10
Global route with repair                48.4
Detailed route                          94.3
Fill, final report, GDS                 2.5
Clock ECO, report and GDS               about 70
Stage on the ECO's extraction, report   about 56
and GDS
Views                                   about 8
Sign-off run (14 jobs)                  37
Project scripts                         37
======================================  ==============

3. Where the rebuild departs from r16 and r17
=============================================

Every stage up to global routing rebuilt r16's result: the placement
database is identical to the byte, the tree database's DEF is identical,
the balance report and the global-routing stage's path, hold-class and
SRAM clock reports are identical, and the route guides (``route.guide``,
20.4 MB) are identical to the byte. The DEF of the global-routing database
differs in one thing only: two repair buffers of that stage,
``rebuffer18543`` and ``rebuffer18544``, stand in the opposite order in
the VDD and VSS nets' pin lists. Their cells, places and signal nets are
the same.

Detailed routing of that database did not repeat r16's. Its passes read
19,098, 3,373, 2,726, 106 and 0 violations (r16: 19,073, 3,319, 2,730,
70, 2, 2 and 0), and the wires differ. Since a rerun of the ECO on the
same routed database repeated r16's ECO line for line in r17, the
departure is taken to come from the pin order above; a detailed routing
repeated on one and the same database was not run, so whether the router
itself repeats at 12 threads is not known.

4. The ECO
==========

The clock ECO read -34.9 ps on the routed extraction (r16 and r17:
-35.3 ps), and +10.2 ps and hold +10.0 ps after its repairs (r17 the
same), with 47 cells resized and 1 added by the setup repair (r17: 45
and 2) and 1,669 hold cells (r17: 1,730). Its incremental routing took
five passes (2,648, 31, 1, 1 and 0 violations).

The stage on the extraction of the ECO's routes read -6.4 ps (r17:
-8.4 ps). The slew repair added one cell. The threshold swap moved 46
cells to SLVT in one round (30 in ``u_ibuf``, 8 in ``u_fetch_addr``, 7 in
``u_aligner``, 1 in ``u_fill``; 17 registers and clock gates among them)
and setup to +8.5 ps, hold +6.1 ps. The paths left below the 10 ps margin
held no LVT cell, so the second round found nothing to swap and the swap
ended; its report does not say so in words, which is a weakness of the
report. The hold repair added nothing, and the incremental routing ended
at 0 violations (538, 4 and 0).

5. Sign-off
===========

``make signoff`` ran ``signoff run signoff/ifu.toml -j 14 -D
flow=build/flow_eco --out build/signoff/ifu`` (every check, modes
``func`` and ``shift``, corners SS, TT and FF), which read (excerpt
``runs/excerpts/r18_signoff.txt``)::

    SIGNOFF FAIL ifu (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The one failing check is ``rebuilt``: the committed views of r17 (the two
Liberty models and the four SDC files by mode and corner) differ from the
views that ``make views`` built from the rebuilt database, whose hold
buffers and wires differ (section 4). The Liberty models differ in most
port arcs and pin loads; the SDC files carry the rebuilt tree's clock
arrivals and the port budgets taken from them, which moved by about a
picosecond (``core_clk`` latest register arrival at SS 411.0 ps against
409.8 ps). The LEF abstract and the pin order match. Every other check
passes:

==============================  ==============  ==============
Figure                          r17             r18
==============================  ==============  ==============
Setup, SS, ``func`` (ps)        +10.7           +9.3
Setup, TT and FF (ps)           +117.9, +161.5  +115.7, +158.6
Hold, FF, TT, SS (ps)           +5.7, +10.3,    +6.3, +9.5,
                                +16.5           +13.9
IR drop, VDD and VSS (mV)       13.8, 13.3      13.8, 13.3
Virus power, SS (mW)            78.9            78.9
Equivalence, gate-level sim.    pass            pass
Bench, mutants, coverage        pass            pass
==============================  ==============  ==============

The worst setup endpoints at SS are ``redirect_valid`` to the fetch
address gate ``u_fetch_addr/_8827_`` (+9.3 ps), the bimodal counter
macro to ``u_ibuf/g_ring[1].stored[55]`` (+9.7 ps), and
``u_fetch_addr/f2_fp_addr[12]`` to the loop-buffer macro (+10.7 ps, the
worst path of r17). The read position loop follows at +13.2 ps.

6. Project checks
=================

The target then ran the project's scripts on the rebuilt database, and
each printed its pass line in the run's log: ``make views-check`` (VIEWS
CHECK PASS), ``make clock-report`` (CLOCK REPORT PASS; at FF the SRAM clock
pins are within 30 ps, worst -8.0 ps, and the useful-skew groups within
60 ps with their cells taken back), the scan shift (8 chains, 8,304
flops), the four-state reset simulation, and ``scripts/ibuf_depth.sh``
(0.997 EP a cycle at each depth from 4 to 8), then the IR maps and the
layout picture. Their pictures were not committed; those of r17 stand.

7. What it shows
================

The committed flow rebuilds a database of the same design that meets every
timing, power, IR, routing, equivalence and simulation check of the
sign-off, from a clean checkout, in about seven hours. It does not
rebuild r17's database exactly: the global-routing stage's database
departs in the supply nets' pin order, and detailed routing from there
gives other wires. The committed views therefore match one of the two
databases only, and the verdict of ``make signoff`` from a clean checkout
is SIGNOFF FAIL on ``rebuilt``, where r17's is SIGNOFF PASS. That part of
the release bar is not met.

8. Open
=======

* Repeatable databases: find what orders the two repair buffers of the
  global-routing stage differently from run to run, and run detailed
  routing twice on one database to learn whether the router repeats at
  12 threads. Until the whole flow repeats, a clean rebuild can match the
  committed views only by chance.
* The threshold swap's report should say why it stopped when paths stay
  below the margin with no LVT cell left.
