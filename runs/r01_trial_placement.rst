..
   ==========================================================================
   r01_trial_placement.rst
   First placement of the full RTL
   ==========================================================================

=========================================
Run r01: First Placement of the Full RTL
=========================================

1. Run
======

The first complete RTL (RTL at commit 6ac7f96, flow at commit 4fab47c) was
synthesized, floorplanned and placed with ``make place`` at eight threads.
Timing is at SS with 5% OCV, 30 ps of setup uncertainty, ideal clocks and
placement parasitics. Synthesis gave 42,456 cells and 6,005 um2 of standard
cells after scan replacement, which set the core to 117.504 x 187.920 um.

2. Result
=========

Placement repair took the worst slack from -454.7 ps to -256.0 ps. The path
classes ended as follows (from the flow's path-class report).

===========================  ==========  ========================================
Path class                   Slack (ps)  Worst endpoint
===========================  ==========  ========================================
redirect to SRAM             -256.0      ``u_icache/g_way[0].u_data_low`` addr_in
dispatch_ready fan-out       -172.2      ``u_ibuf/head0[401]``
target-buffer loop           -31.3       ``u_btb/g_way[1]`` addr_in
SRAM read to buffer          -11.9       ``u_ibuf/head0[125]``
aligner loop                 +86.5       ``u_aligner/pkt[40]``
packet to dispatch register  +195.2      ``u_dispatch/dispatch_instr[246]``
output ports                 +211.8      ``axi_arvalid``
===========================  ==========  ========================================

TNS was -669 ns, nearly all of it on the instruction buffer's 2,400 entry
flops behind ``dispatch_ready``.

3. Diagnosis
============

The redirect path ran through 22 cells. From ``redirect_valid`` it passed the
fill unit, whose reply was cancelled in the same cycle, came back into the
fetch-address select and then into the cache's array arbitration before it
reached the macro address pins::

   600.0  600.0 v input external delay
    45.9  645.9 v redirect_valid (in)
    20.5  774.2 ^ u_fill/_2101_/Y (NOR2x1_ASAP7_75t_SL)
    41.5  843.9 ^ u_fill/_2319_/Y (AND3x1_ASAP7_75t_SL)
    51.8 1069.2 v u_fetch_addr/_09452_/Y (AND3x4_ASAP7_75t_SL)
    36.1 1198.6 v u_icache/_3574_/Y (AO21x2_ASAP7_75t_SL)
    11.8 1287.0 v u_icache/g_way[0].u_data_low/u_macro/addr_in[3]
                -256.0   slack (VIOLATED)

``dispatch_ready`` arrived at 600 ps and went through the packet-register
ready, the aligner's advance and ``pop`` into the select of every shifting
buffer entry. The target-buffer and SRAM-read paths carried the cache hit and
the live target-buffer exit into the array arbitration.

4. Fix
======

The RTL was changed in four steps, each judged with the bench and unplaced
timing before the next placement (run r02):

- the redirect pins meet one final select at each macro, with the enable
  forced high and the write low, and the fill reply no longer looks at the
  redirect in the same cycle (commit edeae8a);
- a skid register behind the dispatch register makes the packet-register
  ready a flop output, so ``dispatch_ready`` only loads the two dispatch
  registers (commit ac67a1d);
- per-way loop-end compare, one-hot target pick and reads formed without the
  hit (commit 1f1cd71);
- buffer write places decoded for each pop value (commit adff465).

5. Not checked
==============

No clock tree, hold repair or global routing was run. The congestion picture
is the flow's own wire-demand estimate (``r01_wire_demand.png``), which shows
demand above supply in the way-select channel and over the cache columns.
