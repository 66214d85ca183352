..
   ==========================================================================
   r05_loop_end_and_tree.rst
   Loop-end timing rounds and clock tree trials
   ==========================================================================

==============================================
Run r05: Loop-End Timing and Clock Tree Trials
==============================================

1. Runs
=======

Three RTL commits were placed with eight threads, each taking one step on
the two paths that run r04 named. Clock tree trials were then made on the
placement of commit 111c68b in scratch sessions, each with the SRAM clock
pins off the net and the same constraints, and judged before any repair.

2. Placement
============

The path classes compare as follows (ideal clocks, placement parasitics,
SS).

===========================  =========  =========  =========
Path class                   111c68b    d2935cd    e47d729
===========================  =========  =========  =========
any (WNS)                    -139.4     -100.8     -17.3
input ports                  -139.4     -100.8     -9.4
redirect to SRAM             +6.6       -48.8      +0.1
target-buffer loop           +28.9      -51.7      +62.3
aligner loop                 +26.6      +129.6     +98.7
SRAM read to buffer          +90.4      +72.8      +142.6
TNS (ns)                     -4.3       -47.1      -3.4
===========================  =========  =========  =========

Commit 111c68b registered the loop's last halfword, decremented from the
``redirect_loop_end`` port, and took the flush off the return stack's push
and pop. The r04 worst path was gone, and the input class moved to the new
register::

    600.0  600.0 v input external delay
     21.2  632.0 v input927/Y (BUFx3_ASAP7_75t_SL)
     40.4  672.4 v u_fetch_addr/_7589_/Y (OR4x1_ASAP7_75t_SL)
     ...   (sixteen more OR2 to OR4 gates)
     31.0 1110.9 v u_fetch_addr/_7662_/Y (OR3x1_ASAP7_75t_SL)
                  -139.4   slack (VIOLATED)

Commit d2935cd wrote the decrement as a prefix AND of the zero bits. The
mapped netlist held the same OR chain, 14 gates long, because the mapper
times every input from zero and so saw ample slack on this path. Commit
e47d729 removes the decrement. The last FP of the body is found by a direct
compare, or by a carry-free test of FP plus one when the loop end is
FP-aligned, and the span subtracts with a borrow-in. Both functions were
checked against plain arithmetic on 200,000 and 400,000 values, and the
bench passed at each commit.

The d2935cd placement also shows how much the SRAM address classes move
between placements: its tag address net had 47 fF and 279 ps of slew after
placement repair, and the next placement returned to +0.1 ps.

3. Clock tree trials
====================

Register clock arrivals are at SS, late, for core_clk; TNS is before any
repair.

=======================================  ========  =========  ===========
Tree builder flags                       Buffers   TNS (ns)   p5 to max
=======================================  ========  =========  ===========
stock (clustering, BUFx12)               1,197     -88.9      392 to 464
with -balance_levels                     1,197     -88.9      392 to 464
with -no_insertion_delay                 1,156     -137.3     274 to 511
clusters of 12, 25 um                    1,002     -66.6      391 to 466
BUFx8 to BUFx16f, BUFx24 root            869       -66.4      400 to 465
two cluster levels of 16                 773       -68.8      392 to 463
=======================================  ========  =========  ===========

Two cluster levels of 16 were kept: the fewest buffers for about the same
slack. The spread of about 70 ps stays in every trial, and it comes from
the clock gates. Synthesis gives each enable one gate, so the buffer's
gates drive 410 registers each and their subtrees take four levels. The
tree builder starts such a gate about 200 ps before the registers, which
every enable path loses, and balances the gated branches against the free
ones only to within about 70 ps.

Cloning every gate down to 32 registers, each copy at the middle of its
registers, made it worse in one trial on e47d729: the mean register
arrival rose from 400 to 445 ps, the spread widened to 439 to 607 ps, and
TNS before repair reached -245 ns, with the enable fan-out to the copies
unbuffered. Cloning was left out.

4. Hold
=======

The placement of d2935cd was taken through the tree and repair. Hold repair
at FF inserted 11,801 buffers and stopped at the flow's buffer limit
(RSZ-0060) with -95.6 ps left at a scan input. The chains were stitched at
placement by position alone and joined flops up to 130 ps apart in clock
arrival. The clock tree stage now stitches each chain again after the tree,
by clock net in falling order of arrival, so that a hop never captures on a
later edge than it launches, except the one hop per chain where the order
wraps round.

5. Not checked
==============

The tree trials were judged before repair only. Cloning was tried once,
without buffering its enables, so it is not ruled out as a method.
