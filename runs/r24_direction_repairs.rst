..
   ==========================================================================
   r24_direction_repairs.rst
   New layout of the RTL with the direction and head-entry repairs
   ==========================================================================

===========================================================================
Run r24: New Layout of the RTL with the Direction and Head-Entry Repairs
===========================================================================

1. Why
======

A third set of directed cases at the ports found two faults in the RTL of
7ca92b1 (design review, section 11, Y1 and Y2). The RTL was mended in
commit 27d545d, each fault with a bench case that fails on the RTL of
b94e768 and passes on the mended RTL (4b4ded52). The target buffer now
forms its outcome for both directions of a conditional entry, and the
counter that the FP carries picks one beside the header pick, so the F2
decision logic holds four forms where it held two. The layout of r23 also
left its port skew open (design review, X3). The design was laid out again
from synthesis with the flow of r23, with two ECO changes made before the
run: the hold stage moves a register over the clock slew limit to a copy
of its leaf's driver (050df44), and the SRAM clock step no longer rounds a
pin past its window (bec72e2).

2. Placement, tree and global routing
=====================================

Synthesis gave 51,083 cells (16,102.6 um2) against 49,737 (15,946.9 um2)
for r23. Placement ended its repair at +1.1 ps, and the class report read
+2.5 ps worst (``runs/excerpts/r24_grt_paths.txt``). The tree stage ended
at -56.2 ps (r23: -43.1 ps), and global routing had no overflow (805,398
um) and its class report read -42.0 ps with 0.338 ns of TNS (r23: -54.0
ps, 0.131 ns):

==============================  ==========  ==========
Class (slack at SS, ps)         r23         r24
==============================  ==========  ==========
redirect to SRAM                +19.5       +46.1
target-buffer loop              +38.9       +17.7
SRAM read to buffer             +52.0       +9.1
aligner loop                    +55.7       +53.6
packet to dispatch register     +151.8      +152.0
dispatch_ready fan-out          +2.1        +6.0
input ports                     -54.0       -42.0
any                             -54.0       -42.0
==============================  ==========  ==========

The worst endpoint is again the loop head gate enable, which the ECO's
useful-skew group of that gate serves.

3. Routing and the clock ECO
============================

Detailed routing ended at 0 violations in 40.8 minutes at 12 threads
(25.3 GB). On the extraction of the routes the flow's constraints read
-49.5 ps at SS, 1.4 ns of TNS and -4.2 ps of hold (r23: -27.8 ps, 0.1 ns,
-8.9 ps). The clock ECO repaired setup to -34.1 ps at one endpoint, the
gate of the loop start and end registers, and added 2,551 hold cells (r23:
1,872). Its extraction read -36.3 ps with 0.7 ns of TNS.

The gate's enable took 275 ps from the redirect port. The port and the
gate lie on the east edge beside the 62 registers, which take their data
from the redirect ports, while the enable logic lies 116 um away beside
the redirect ready register. The registers behind the gate have no launch
slack left (-6.6 ps into the cache tag enables, -25.4 ps into the return
stack gate), so the useful-skew delay of the other gates cannot serve.

The clock ECO's leaf balance delayed 535 leaves with 539 cells to bring
them within 50 ps of the latest register (398.8 ps), against 8 leaves in
r23, and its hold repair then added 2,551 cells. The routes of all these
cells cost the setup that the extraction lost (``runs/excerpts/r24_eco.txt``):

==================================  ===========  ==========  ==========
Step (flow constraints, SS / FF)    Setup (ps)   TNS (ns)    Hold (ps)
==================================  ===========  ==========  ==========
routed, extracted                   -49.5        -1.4        -4.2
after the clock changes             -58.6        -3.1        -138.8
after the SRAM clock step (5)       -59.4        -3.0        -138.8
after the setup leaves (106)        -64.2        -0.9        -129.9
after the setup repair (159, 8)     -34.1        -0.0        -129.9
after the hold repair (2,551)       -34.1        -0.0        +10.0
extraction of the clock ECO         -36.3        -0.7        -16.1
==================================  ===========  ==========  ==========

4. Gate enable copies
=====================

A new step of the extracted stage (``flow/enable_copies.tcl``, commits
bd6aeee and 8a85bf5) gives each clock gate whose enable misses the setup
margin a copy of the late part of its enable logic, placed at the gate and
fed from the same signals, each through a buffer of its own at the
signal's driver. Only logic of up to seven cells is copied. A trial on the
clock ECO's database that also copied cones of 16 cells took the cache tag
addresses from -20.5 to -51.8 ps through the loads it added, and the first
pass of the stage, whose copies loaded the redirect port's input buffer
directly, read -90.1 ps on its extraction (that net grew from 18 to
51 fF). The first run of the stage also stopped in detailed routing on a
pin without an access point (DRT-1231, the scan enable pin of a line
buffer register). The extracted and hold stages now run again, up to three
times, with the nets of the pins that a stopped run named unrouted.

The stage copied the loop gate's enable logic (7 cells) and that of a fill
unit gate (5 cells), with 9 tap buffers, and left the gates whose logic
is larger:

==================================  ===========  ==========  ==========
Step (flow constraints, SS / FF)    Setup (ps)   TNS (ns)    Hold (ps)
==================================  ===========  ==========  ==========
extraction of the clock ECO         -36.3        -0.7        -16.1
after the SRAM clock step (6)       -44.0        -0.9        -16.1
after the enable copies (21)        -33.2        -0.8        -16.1
after the threshold swap (303)      -10.7        -0.1        -21.3
after the hold repair (191)         -10.7        -0.1        +5.0
extraction of the extracted stage   -10.4        -0.1        +0.4
after the threshold swap (76)       -10.4        -0.1        +0.4
after the hold repair (14)          -10.4        -0.1        +5.0
==================================  ===========  ==========  ==========

The hold stage found no register over the clock slew limit, so the copies
of leaf drivers of 050df44 were not used in this run. Its threshold swap
stopped with no LVT cell left on the 104 paths below its 10 ps margin.
Each incremental routing ended at 0 violations.

5. Sign-off
===========

On the views of 900dda6, ``signoff run signoff/ifu.toml -j 12 -D
flow=build/flow_eco --record`` gave SIGNOFF FAIL, 27 checks pass (not
applicable: frozen, antenna, levels, faults, record). Hold met at FF
(+5.0 ps; TT +10.2 ps, SS +12.8 ps) in ``func`` and ``shift``, and port
skew passed at 30.6 ps at SS (r23b: 59.5 ps), so the pending row of port
skew was stale. Setup failed (``runs/excerpts/r24_signoff.txt``):

==================================  ===========================================
Check                               Result
==================================  ===========================================
``slack`` setup, ``func``, SS       -12.3 ps at 10 of 18,181 endpoints (TNS
                                    0.071 ns), from ``redirect_valid`` through
                                    the fetch address unit into the loop
                                    buffer's row valid flags
``clocks``                          only the stale pending row of port skew
==================================  ===========================================

Power 79.81 mW, IR 2.22% (VDD) and 2.31% (VSS), bench 12 of 12, mutants
(28 of 30, 20 of 20), coverage, gate-level simulation, equivalence,
routing, DRC and LVS passed (maps ``runs/pictures/r24_ir_VDD.png`` and
``r24_ir_VSS.png``). The run wrote its figures to ``runs/signoff.csv``.

The project's scripts on the same database: the views check passed, the
scan shift passed (8 chains, 8,494 flops), ``make virus-fill`` passed
(81.60 mW superposed, 2.24% VDD, 2.33% VSS), and the clock report failed on
the register skew outside the groups at SS (62.5 ps, at most 60 ps) and
on the two useful-skew groups with their cells taken back (62.5 and
70.6 ps), and passed every SRAM clock pin (worst -28.0 ps at SS)
(``runs/excerpts/r24_clock_report.txt``). SLVT is 19.3% of 62,907 cells
and utilization 54.9%. The four-state reset and the depth runs (0.997
from the cache and 1.000 from the loop buffer at each depth from 4 to 8)
passed on the RTL of 27d545d.

6. Not done or not met
======================

- Setup at SS misses by 12.3 ps at 10 endpoints, all behind the redirect
  port. The cause lies in the clock ECO's leaf balance, which delayed 535
  leaves in this run against 8 in r23, and in the routes of the 2,551 hold
  cells that followed. That balance was not changed in this run.
- The project's register skew (62.5 ps at SS) and the useful-skew groups
  with their cells taken back (62.5 and 70.6 ps) miss the 60 ps limit.
- The hold stage's copy of a leaf driver for registers over the clock slew
  limit (050df44) had no register to serve in this run, so it has been
  laid out only in an unrouted trial on r23's database.
- ``make ir-compare`` was not run on r24's tree database, and no clean
  rebuild of this run was made.
