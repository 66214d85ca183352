..
   ==========================================================================
   r16_restitch.rst
   The tree stage's scan restitch moves only the scan output's own path
   ==========================================================================

======================================================================
Run r16: The Scan Output's Own Path in the Restitch, a Rebuild of r15
======================================================================

1. Why
======

The sign-off run of r15 (record ``r15_redirect_rtl.rst``, section 6) failed
equivalence (601 registers) and gate-level simulation, and its worst setup
path (-26.5 ps) was a route of the same fault: the ECO's chain-end restore
moved five functional loads of the tree stage's new last registers to the
old ones (design review, items Q7 and S4). The restore existed only because
the tree stage's restitch moved every buffer that reached ``scan_out`` to
the new last register, functional loads on those buffers' nets included.

2. Change (commit d88e0f3)
==========================

* ``flow/cts_finish.tcl`` walks each ``scan_out`` port back towards the
  chain's last register at placement. A buffer belongs to the scan output's
  own path while the net it drives feeds nothing but the next step towards
  the port. Only that path moves: the input of its first buffer, or the
  port itself where the port's net also feeds logic, goes to the new last
  register. Buffers whose nets feed logic stay with the old last register.
  A chain whose port is not reached from its last register stops the stage
  (FLW-976).
* ``flow/eco.tcl`` no longer moves loads to the old chain ends. It lists
  each port's path in its report.

RTL, constraints and every stage up to placement are those of r15 (RTL
d292b71); the tree stage and every later one run again, at 12 threads.

3. The walk on the placed database
==================================

A query on ``3_place.odb`` ran the new walk alone (the stage's code, read
into a session of its own, nothing changed in the database). For every
chain the own path reaches the last register at placement, so the whole
port path moves and no buffer stays behind:

=====  ==============================  =============================
Chain  Last register at placement      First buffer of the own path
=====  ==============================  =============================
0      ``u_fill/prefetch_fp[8]``       ``wire18499``
1      ``u_fill/resp_fp_addr[6]``      ``wire18497``
2      ``u_icache/lru[40]``            ``wire18515``
3      ``u_btb/replace[112]``          ``load_slew18523``
4      ``u_btb/replace[183]``          ``wire18521``
5      ``u_btb/queue[38]``             ``wire18493``
6      ``u_dispatch/dispatch_slot_valid[7]``  ``wire18504``
7      ``u_ahb_regs/ahb_hrdata[25]``   none: the port is on the register's net
=====  ==============================  =============================

On this placement the old restitch would have moved the same buffers, so
the fault of r15 lay in the ECO's restore alone; the new walk guards the
case of r13, where a port buffer also fed logic.

Placement repeats r15 exactly: worst class +1.1 ps with ideal clocks, TNS 0.

4. Tree and global routing
==========================

The tree stage, the balance (694 delay buffers in all) and global routing
of r16 ran in ``make final`` at 12 threads on the checkout of d88e0f3.
After the repair on global routes the path classes read as in r15, class
for class (``ifu_paths_grt.rpt``, SS, flow SDC): worst -55.2 ps at the
packet gate enable, endpoint TNS -0.54 ns, input ports -31.7 ps. This
agrees with section 3: the restitch moves the same buffers on this
placement, so the netlist up to the ECO is r15's.

5. Rebuild on a new machine
===========================

The databases of section 4 were lost with the machine. ``make signoff
FLOW_CORES=12 CORES=14`` rebuilt every stage from a clean checkout of
commit dafd981 (its flow and RTL are those of d88e0f3), with ``build/``
empty. Placement (+1.1 ps) and global routing (-55.2 ps, TNS -0.54 ns,
input ports -31.7 ps) read exactly as in section 4, class for class. The
tree stage took 44 minutes (a CI run shared the machine), the balance and
global routing 53 minutes.

Detailed routing took seven passes (19,073, 3,319, 2,730, 70, 2, 2 and 0
violations) in 86.5 minutes at 12 threads, with 664,796 um of wire and
675,329 vias; antenna checks found no violation.

6. The ECO
==========

``make eco`` on the routed database (excerpt ``runs/excerpts/r16_eco.txt``)::

    Routed, extracted                    setup   -35.3 ps, TNS     -0.1 ns, hold   -5.6 ps
    After the clock changes              setup   -13.0 ps, TNS     -0.2 ns, hold  -50.6 ps
    After the setup leaves               setup    -8.0 ps, TNS     -0.0 ns, hold  -50.6 ps
    After slew repair                    setup    -8.0 ps, TNS     -0.0 ns, hold  -50.6 ps
    After setup repair                   setup    10.2 ps, TNS      0.0 ns, hold  -50.6 ps
    After hold repair                    setup    10.2 ps, TNS      0.0 ns, hold   10.0 ps

The ECO's report lists each ``scan_out`` port's path without moving a load.
Chains 3 and 4 now end on ``u_ibuf/g_ring[7].stored[112]`` and
``u_ibuf/read_at[22]``, the tree stage's new last registers, through the
buffers that the repair after the tree put on their nets
(``rebuffer18546`` to ``rebuffer18549``): the functional loads that r15's
restore moved stay on those registers. The capture leaves step delayed 69
leaves and left 11 without room; the setup repair resized 45 cells and
added two; the hold repair added 1,730 cells.

The stage on the extraction of the clock ECO's routes
(``flow/eco_extracted.tcl``) read setup -8.4 ps and hold +4.9 ps, found no
slew violation, and added one hold cell and resized one cell (hold +5.7
ps). On the same stage r14 read -17.6 ps and r15 -26.5 ps with the
restore's route. The hold endpoints below the 10 ps margin before the
repair were 1,557 scan inputs (worst -50.6 ps, the loop head register,
whose useful-skew group is late), 48 register inputs, 14 register inputs
from ports, one scan input from a port and 91 macro pins.

7. Project checks
=================

On the ECO's database (excerpt ``runs/excerpts/r16_clock_report.txt``,
``make clock-report``):

=======================================  ==============  ==============
Figure                                   r14             r16
=======================================  ==============  ==============
Register skew, ``core_clk``, SS (ps)     53.4 outside    51.1 outside
                                         the groups      the groups
Register skew, ``core_clk``, FF (ps)     41.3 outside    33.9 outside
                                         the groups      the groups
Useful-skew groups after the others'     +32.2 packet,   +30.7 packet,
mean, SS (ps)                            +64.9 head,     +57.7 head
                                         +37.8 to +40.9
                                         fill
Worst SRAM clock pin offset, SS (ps)     +14.7           +13.7
Worst SRAM clock pin offset, FF (ps)     -11.3           -8.8
Worst register clock pin slew, SS (ps)   50.8            43.5
SLVT share of cells                      18.0%           17.4%
Cells over core less macros              52.5%           52.2%
Standard cells (with clock and repair)   58,993          58,532
=======================================  ==============  ==============

The clock report passes every item (CLOCK REPORT PASS); each useful-skew
group is within 52.5 ps (packet) and 51.1 ps (loop head) of the other
registers with its delay cells taken back. The scan shift simulation on the
final netlist passes through all eight chains (8,304 flops). The four-state
reset simulation passes (4,305 core and 1,902 AHB samples) and
``scripts/ibuf_depth.sh`` gives 0.997 EP a cycle at each depth from 4 to 8,
both on the RTL of d292b71. ``make views`` and ``make views-check`` pass
(VIEWS CHECK PASS, 7,696 slacks at each corner).

7. Open
=======

* (to be written)
