..
   ==========================================================================
   r02_depth_choice.rst
   Placement after the first timing fixes, depths 6 and 8
   ==========================================================================

=======================================================
Run r02: Placement After the First Fixes, Depth 6 and 8
=======================================================

1. Runs
=======

The RTL of commit adff465, with the four fixes of run r01, was placed twice
side by side: at the default ``IBUF_DEPTH`` of 6 (``make place``, eight
threads) and at depth 8 (``VERILOG_TOP_PARAMS="IBUF_DEPTH 8"``, six threads,
in its own work folder). Both runs use the same scripts and settings, and the
outline of each is computed from its own synthesized area.

2. Results
==========

The two placements compare as follows. Slack is at SS with ideal clocks and
placement parasitics.

==============================  ================  ================
Figure                          Depth 6           Depth 8
==============================  ================  ================
placed cells (no macros, taps)  44,623            47,750
core (um)                       117.50 x 187.92   122.04 x 195.48
utilization, plan definition    49.8%             49.9%
utilization, sign-off's         71.6%             70.5%
SLVT share of cells             19.4%             20.3%
WNS (ps)                        -32.9             -57.9
TNS (ns)                        -34.2             -123.2
redirect to SRAM (ps)           -20.2             -22.4
input ports (ps)                -24.5             -47.3
target-buffer loop (ps)         +22.0             +12.3
SRAM read to buffer (ps)        +70.6             +79.7
aligner loop (ps)               +113.7            +100.4
==============================  ================  ================

Against run r01 (-256 ps, -669 ns) the redirect path is now one select deep
at the macros, and ``dispatch_ready`` reaches only the dispatch and skid
registers (+196.8 ps at depth 6).

3. Decision
===========

Each buffer entry costs about 1,600 placed cells. Depth 8 comes to 47,750
cells, 250 short of the 48,000-cell estimate, and depth 6 to 44,623, so the
depth is set to 8 (commit d13d4b8). The price is the worst path, which is the
aligner's ``pop`` into the shifting buffer entries, now 3,300 flops wide::

    72.4   72.4 ^ u_ibuf/count[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    54.0  467.5 v u_aligner/_06814_/Y (OR4x2_ASAP7_75t_SL)
    17.6  784.7 v u_aligner/_11617_/Y (NOR3x1_ASAP7_75t_SL)
    49.3  961.4 v u_ibuf/place10796/Y (BUFx5_ASAP7_75t_L)
    99.3 1060.7 v u_ibuf/place10793/Y (BUFx3_ASAP7_75t_L)
    23.6 1110.0 ^ u_ibuf/entry[1958]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 -57.9   slack (VIOLATED)

The second worst is an input port reaching the fetch unit's committed loop
count, and the third the last select at the counter file's read address.
These three are the subject of the next RTL round.

4. Not checked
==============

No clock tree, hold repair or routing was run, and the throughput script was
not run on these two databases' RTL.
