..
   ==========================================================================
   r23_fetch_repairs.rst
   New layout of the RTL with the fetch repairs
   ==========================================================================

=====================================================
Run r23: New Layout of the RTL with the Fetch Repairs
=====================================================

1. Why
======

A second set of directed cases at the ports found four faults in the RTL of
d02f63c (design review, section 9, W1 to W4). The RTL was mended in commit
2df536d, each fault with a bench case that fails on d02f63c and passes on
the mended RTL (e31251a), and the depth script now runs the loop run at each
depth (e90719d). The setup miss of run r22b into the cache's replacement
bits (design review, V4) was taken out at the RTL: a fill write sets its
replacement bit a cycle late, through a bypass for the next write
(372c199), so ``redirect_valid`` ends at one flop there. The design was then
laid out again from synthesis, with the flow of r22b (commit 457ebbc)
unchanged.

2. Placement
============

The first placement of the mended RTL read -44.7 ps after its repair, on a
path from the cache tags through the FP's header into the quiet next
address and a cache SRAM enable. A waiting FP's saved decision had been
picked by a header that came through the cache way select. The fill
reply's header now picks it (05a868f). The second placement read -3.8 ps on
the target-buffer jump, because synthesis had spread the header pick over
eight levels of the fetch address unit. The pick is now a module of its own
(``ifu_header_select``, 7ca92b1), which synthesis keeps, and the third
placement, the one laid out, read -0.4 ps (``runs/excerpts/r23_grt_paths.txt``):

==============================  ==========  ==========  ==========
Class (slack at SS, ps)         r21         r23, 2nd    r23
==============================  ==========  ==========  ==========
redirect to SRAM                +29.8       +25.8       +5.7
target-buffer loop              +35.9       +106.8      +9.4
SRAM read to buffer             +90.2       +6.0        +15.5
aligner loop                    +128.7      +63.8       +70.4
input ports                     -0.0        +9.9        +5.7
any                             -1.7        -3.8        -0.4
==============================  ==========  ==========  ==========

The second column's worst endpoint (-3.8 ps) lay outside every class, on
the jump into the cache data addresses.

3. Tree and global routing
==========================

The tree stage ended at -43.1 ps with 0.755 ns of endpoint TNS (r21: -94.2
ps, 12.1 ns), the loop head gate enable again the worst endpoint. The
balance put 353 delay buffers on early leaves and left a register spread of
44.3 ps (r21: 687 and 66.0 ps). Global routing had no overflow (794,696
um), and its repair ended at -54.0 ps with 0.131 ns of TNS (r21: -103.2 ps,
12.3 ns):

==============================  ==========  ==========
Class (slack at SS, ps)         r21         r23
==============================  ==========  ==========
redirect to SRAM                +1.3        +19.5
target-buffer loop              -13.0       +38.9
SRAM read to buffer             +39.4       +52.0
aligner loop                    +18.3       +55.7
packet to dispatch register     +125.3      +151.8
dispatch_ready fan-out          -32.3       +2.1
input ports                     -103.2      -54.0
any                             -103.2      -54.0
==============================  ==========  ==========

The worst endpoint is the loop head gate enable, which the ECO's useful-skew
group of that gate serves.

4. Routing and the ECO
======================

Detailed routing ended at 0 violations after three optimization passes, in
41.8 minutes at 12 threads (25.6 GB). On the extraction of the routes the
flow's constraints read -27.8 ps at SS and -8.9 ps of hold (r21: -113.4 ps
and +0.3 ps). The ECO is that of r22b, unchanged:

==================================  ===========  ==========  ==========
Step (flow constraints, SS / FF)    Setup (ps)   TNS (ns)    Hold (ps)
==================================  ===========  ==========  ==========
routed, extracted                   -27.8        -0.1        -8.9
after the clock changes             -31.0        -0.0        -144.6
after the SRAM clock step (3)       -31.4        -0.0        -144.6
after the setup leaves (25)         -31.5        -0.0        -144.6
after the setup repair (34 resized) +10.5        0.0         -144.6
after the hold repair (1,872)       +5.9         0.0         +10.0
extraction of the clock ECO         -2.6         -0.0        -7.8
after the SRAM clock step (1)       -2.6         -0.0        -7.8
after the threshold swap (89)       +11.6        0.0         -9.4
after the hold repair (49)          +11.6        0.0         +5.0
==================================  ===========  ==========  ==========

Unlike r21 and r22, the hold repair of the clock ECO met its margin before
its buffer limit. The extraction read 8.5 ps below the ECO's own session
(r22b: 30.1 ps), and the threshold swap stopped with no path below its
10 ps margin. Both incremental routings ended at 0 violations. Six scan
registers were moved to a chain's start or end, out of the useful-skew
groups. Times at 12 threads: the clock ECO about 30 minutes, the stage on
its extraction about 27 with its merge, views 3.4.

5. First sign-off, r23a, and the hold stage
===========================================

On the views of 353aca3, ``signoff run signoff/ifu.toml -j 12 -D
flow=build/flow_eco --record`` gave SIGNOFF FAIL, 27 checks pass. Setup
met at SS (+11.3 ps), so the pending row for setup was stale, and so was
the row for the record, which this run wrote. Two checks failed:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``slack`` hold, FF                  -4.3 ps at 4 endpoints in ``func`` and
                                    ``shift``, from ``u_fill/line_fp`` into
                                    ``wd_in`` of ``u_icache/g_way[1].u_tag``
``clocks`` slew, TT                 63.3 ps (at most 60) at the clock pin of
                                    ``u_fill/g_line[0].upper[62]``
==================================  ===========================================

The stage on the extraction had put two delay cells ahead of that tag
SRAM's clock buffer and repaired hold in the same session, where the new
nets had no parasitics, and met +5.0 ps there. The register with the high
clock slew is a port register of the fill's line buffer, which the
placement put 53 um from its leaf buffer, near its ``axi_rdata`` input
(68.9 ps at SS in the clock report).

A third ECO stage (``flow/eco_hold.tcl``, ``make eco-hold``; commits
f5ba761 and 6fa8682) starts from the second stage's results, gives the
registers over 55 ps of clock slew at SS a BUFx12 of their own at their
centre, fed from their leaf net, repairs hold on the extraction of the
second stage's routes to the tree stage's margin of 5 ps, and reroutes what
it added. A first pass without the slew step added 20 hold cells and read
+4.1 ps of setup in its session; it was not signed off. The second pass
moved four registers on two leaves to two buffers and added 17 hold cells
(``runs/excerpts/r23_eco.txt``):

==================================  ===========  ==========  ==========
Step (flow constraints, SS / FF)    Setup (ps)   TNS (ns)    Hold (ps)
==================================  ===========  ==========  ==========
extraction of the second stage      +11.5        0.0         -4.3
after the clock slew buffers (2)    +11.8        0.0         -4.3
after the hold repair (17)          +11.8        0.0         +5.2
==================================  ===========  ==========  ==========

6. Sign-off, r23b
=================

On the views of 79bd511, ``signoff run signoff/ifu.toml -j 12 -D
flow=build/flow_eco --record`` gave SIGNOFF FAIL, 28 checks pass (not
applicable: frozen, antenna, levels, faults, record). Setup met at SS
(+12.0 ps, from ``dispatch_ready`` into the dispatch gate's enable; TT
+121.5 ps, FF +177.2 ps) and hold at FF (+3.2 ps, a scan hop into the loop
head register; TT +5.8 ps, SS +8.3 ps), in ``func`` and ``shift``. The
clock slew passed (50.4 ps worst at SS in the clock report). One check
failed, now a row of ``signoff/pending``:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``clocks`` port skew, SS            59.5 ps (at most 55.5 ps) at 2 of 1,971
                                    port registers, worst
                                    ``u_fill/g_line[1].upper[95]``
==================================  ===========================================

The two registers are among the four that the hold stage put behind a
clock buffer of their own, which made them about 35 ps later than their
leaf (r23a: 25.8 ps worst). A buffer fed from the leaf buffer's input net,
as a sibling of the leaf buffer, would cure the slew without that delay. It
was not written or laid out in this run.

Power 79.03 mW, IR 2.18% (VDD) and 2.28% (VSS), bench 12 of 12, mutants,
coverage, gate-level simulation, equivalence, routing, DRC and LVS passed
(``runs/excerpts/r23_signoff.txt``, maps ``runs/pictures/r23_ir_VDD.png``
and ``r23_ir_VSS.png``). The run wrote its figures to ``runs/signoff.csv``.

The project's scripts on the same database: the views check passed, the
scan shift passed (8 chains, 8,407 flops, in the order that the ECO
wrote), ``make virus-fill`` passed (80.77 mW superposed, 2.20% VDD, 2.30%
VSS), and the clock report failed on the register skew outside the groups
(86.9 ps at SS and 72.5 ps at FF, against 51.4 and 54.0 ps in r23a), from
the same four registers, and on one SRAM clock pin at +30.2 ps at SS (the
way-1 cache tag, +29.8 ps in r23a; at most 30 ps). SLVT is 17.2% of
60,422 cells and utilization 53.2%. The four-state reset and the depth
runs (0.997 from the cache and 1.000 from the loop buffer at each depth
from 4 to 8) passed on the RTL of 7ca92b1.

7. Not done or not met
======================

- Port skew at SS, and the project's register skew and one SRAM clock pin,
  above. The cure of the clock slew with a sibling of the leaf buffer was
  not laid out.
- The ECO's hold stage times its own new cells without parasitics, as the
  stages before it do. Its hold margin of 5 ps held in this run (+3.2 ps at
  sign-off against +5.2 ps in its session).
- ``make ir-compare`` was not run on r23's tree database.
- No clean rebuild of this run was made.
