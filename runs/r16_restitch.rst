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

=====  ========================================  =============================
Chain  Last register at placement                First buffer of the own path
=====  ========================================  =============================
0      ``u_fill/prefetch_fp[8]``                 ``wire18499``
1      ``u_fill/resp_fp_addr[6]``                ``wire18497``
2      ``u_icache/lru[40]``                      ``wire18515``
3      ``u_btb/replace[112]``                    ``load_slew18523``
4      ``u_btb/replace[183]``                    ``wire18521``
5      ``u_btb/queue[38]``                       ``wire18493``
6      ``u_dispatch/dispatch_slot_valid[7]``     ``wire18504``
7      ``u_ahb_regs/ahb_hrdata[25]``             none: the port is on the register's net
=====  ========================================  =============================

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

8. Sign-off
===========

The views of ``make views`` were committed (44b83fa) and the ``make
signoff`` run was stopped there, since its own sign-off run would have
compared the views of r14. The whole sign-off run on the ECO's database
(``signoff run signoff/ifu.toml --record -D flow=build/flow_eco``, every
check, modes ``func`` and ``shift``, corners SS, TT and FF, 11 jobs, 40
minutes) read::

    SIGNOFF OPEN ifu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

==============================  ==============  ==============
Figure                          r14             r16
==============================  ==============  ==============
Setup, SS, ``func`` (ps)        -18.8 at 6      -8.4 at 3
                                endpoints       endpoints
Setup TNS, SS (ns)              -0.044          -0.018
Setup, TT and FF (ps)           +104.9, +162.2  +114.3, +161.5
Hold, FF, TT, SS (ps)           +4.8, +10.1,    +5.7, +11.4,
                                +17.3           +15.8
Worst signal slew, SS (ps)      316.5           291.6
Register clock slew, TT (ps)    44.7            36.7
Port registers from the mean    37.7            29.5
(ps)
Virus power, SS (mW)            78.8            78.9
IR drop, VDD and VSS            2.25%, 2.32%    2.19%, 2.10%
Wire (um), vias                 660,676         666,411,
                                                686,633
Equivalence, gate-level sim.    pass            pass (r15: fail)
==============================  ==============  ==============

The three misses (excerpt ``runs/excerpts/r16_signoff_paths.txt``):

* ``u_ibuf/read_at[129]`` to ``u_ibuf/read_at[57]`` (-8.4 ps) and to
  ``read_at[2]`` (-6.4 ps): the read position loop, 969 ps from the
  launch register's output through the aligner's end search to the
  capture register. The launch clock reaches its register at 407.2 ps,
  through ``clkbuf_1_1_0_clk_regs`` and two delay cells that the balance
  at global route put on the leaf ``clkbuf_leaf_41_clk_regs``; the capture
  clock at 368.1 ps, through the other half of the register trunk
  (``clkbuf_1_0_0_clk_regs``), one balance cell and one capture-leaf cell
  of the ECO. The capture clock is 39 ps earlier than the launch clock. The
  ECO's capture-leaf step could not delay the capture leaf further without
  breaking the paths that leave it, and listed the launch leaf with no room.
* ``redirect_valid`` to the fetch address gate ``u_fetch_addr/_8827_``
  (-3.0 ps), checked at the gate's clock pin.

The misses of r14 from ``redirect_valid`` into the fill address gates and
the buffer count are met. Equivalence (6 of 6) and gate-level simulation
(24 of 24) pass, which shows items Q7 and S4 of the design review fixed.
The IR maps are ``runs/pictures/r16_ir_VDD.png`` and ``r16_ir_VSS.png``
(``make ir-maps``); the worst drop of both rails lies beside the bimodal
counter macro, at (90.4, 185.4) um.

9. Open
=======

* Setup, -8.4 ps at three endpoints: the balance at global route should
  keep the launch leaves of setup-critical register paths early, rather
  than raise every early leaf into the window. That is a clock decision at
  global route, as the plan asks, and needs the tree stage and every later
  one again.
* The release bar (SIGNOFF PASS with ``--release``) is not met, so no
  ``--release`` run was made.
