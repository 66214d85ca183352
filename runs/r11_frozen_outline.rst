..
   ==========================================================================
   r11_frozen_outline.rst
   The frozen RTL in the frozen outline, to global routing
   ==========================================================================

============================================================
Run r11: Frozen RTL in the Frozen Outline, to Global Routing
============================================================

1. Why
======

After run r10 the outline was fixed at what 48% gives for the frozen scan
netlist (core 126.360 x 201.960 um), and the flow gained a late-gate rule
for the head registers and buffers at the scan ports (commits 1b2f0f0,
34d4c94, 63e129b). Run r11 takes commit 9340977 (RTL of 08df33d) through
the stages to global routing at 12 threads, to judge these before a whole
pass. The commits named in this record were not kept in the repository's
history; their changes are in commit 05f01af.

2. Results
==========

Flow reports (``ifu_outline.rpt``, ``ifu_paths.rpt``, ``ifu_late_gates.txt``,
``ifu_paths_grt.rpt``; SS, flow SDC, both corners loaded), against r10:

==============================  ==========  ==========  ==========  ==========
Class (slack, ps)               r10         r11         r10         r11
                                placed      placed      glob. rt.   glob. rt.
==============================  ==========  ==========  ==========  ==========
redirect to SRAM                +8.9        -4.8        -35.1       -26.3
target-buffer loop              +36.3       +25.5       +26.1       +54.8
SRAM read to buffer             +92.5       +121.2      +154.6      +109.6
aligner loop                    +105.0      +109.9      +10.8       +3.2
packet to dispatch register     +197.2      +185.9      +124.3      +98.6
dispatch_ready fan-out          +153.5      +155.0      +26.5       -6.1
input ports                     +1.0        -5.2        -71.1       -66.6
output ports                    +222.4      +181.0      +180.7      +133.5
any                             -5.9        -26.1       -132.8      -128.9
TNS (ns)                        -0.03       -8.0        -77.0       -84.9
hold (ps)                       -           -           -21.3       -55.3
==============================  ==========  ==========  ==========  ==========

* Outline: core 126.360 x 201.960 um, 48.0% plan utilization at the
  floorplan. CI's floorplan check on a placement of the same flow (commit
  63e129b, eight threads) read 49.6% after repair and passed every item.
* After the tree and repair: -78.9 ps, TNS -52.0 ns (r10: -81.0 ps,
  -41.3 ns). Hold repair took 2,892 buffers to reach +5.0 ps (r10: 526);
  why five times as many was not traced.
* The late-gate step added no buffer: into the head registers -83.2 and
  -88.6 ps, out of them -53.2 and -54.2 ps, a difference under the rule's
  40 ps. The trial on the r10 placement (record r10_full_pass.rst, section
  5) had a difference of 57 ps.
* The scan-port step buffered 5 ports (FLW-0979); slew repair then took 44
  buffers in 20 nets.
* Global routing: no overflow after extra iterations, 804,730 um of wire;
  layer use M2 57.2%, M3 69.3%, M4 35.1%, M5 52.0%, M6 19.9%, M7 31.0%.
* The worst path at global routing is the r10 one: into a head register
  (``u_ibuf/head_b[138]``).

Detailed routing started and was stopped at once, at the end of the
session: r11 has no routed database.

3. Next
=======

The frozen outline routes globally without overflow, so the next whole
pass can start from it. Before it: the hold buffer count after the tree
(2,892 against 526), the head registers' setup, which neither the late-gate
rule nor the tree reached here, and the counter macro's supply (record
r10_full_pass.rst, section 7).
