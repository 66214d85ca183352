..
   ==========================================================================
   r06_first_tree.rst
   First pass of commit e47d729 through the clock tree stage
   ==========================================================================

=====================================================
Run r06: Commit e47d729 Through the Clock Tree Stage
=====================================================

1. Run
======

The placement of run r05c (commit e47d729, eight threads) was taken through
the clock tree stage of ``make final`` with two cluster levels of 16, the SRAM
clock pins on the ungated register tree, the scan chains stitched again in
clock order, and setup then hold repair. The stage was started five times,
four of them stopped by a flow fault that the next start removes. Global
routing of the last start did not converge and was stopped (section 5).

2. SRAM clock pins
==================

Each SRAM clock pin joined the ungated net whose loads arrive nearest the
register mean of 400 ps (SS, placement parasitics, tree of the last start)::

    u_icache/g_way\[0\].u_tag/u_macro/clk on clknet_3_3__leaf_clk_regs:
        loads at 400.6 ps against mean 399.7 ps, 13.0 um away
    u_icache/g_way\[0\].u_data_high/u_macro/clk on clknet_3_5__leaf_clk_regs:
        loads at 385.0 ps against mean 399.8 ps, 49.3 um away

By that measure the eleven pins lie 0.5 to 14.8 ps from the mean, against
the 30 ps that the review asks for. It is the arrival at the net's loads, not
at the pins, and the nets chosen run up to 57.5 um to the pin. On the
finished stage the project's clock report, which estimates wires with the
platform's resistance rather than M5's, puts the pins -34 to +81 ps from the
register mean at SS and -40 to +61 ps at FF, so seven of eleven miss the
30 ps. The reach must be shorter, or the distance counted in the choice.

The registers of ``core_clk`` arrive between 363 and 526 ps at SS (mean
405 ps, 760 tree buffers, 44 clock gates) and between 233 and 343 ps at FF.
The SLVT share is 15.1% of cells, and the cells take 55.3% of the core less
the macros after the tree and 6,026 hold buffers. The report's lines are in
``runs/excerpts/r06_clock_report.txt``.

3. Repair
=========

The repair steps compare as follows (SS for setup, FF for hold).

===========================================  ====================  ===================
Step                                         Setup WNS, TNS        Hold
===========================================  ====================  ===================
after the tree, before repair                -281.8 ps, -54.1 ns   7,256 endpoints
setup, worst 5% of 2,756 endpoints           -120.2 ps, -39.5 ns
hold, stopped at 6,026 buffers (RSZ-0060)                          -107.3 ps
end of stage, every endpoint                 -122.7 ps, -96.5 ns   -107.3 ps
===========================================  ====================  ===================

The setup figures are from the flow's own repair report (SS, placement
parasitics, the flow SDC with ``scan_en`` free). The first worst endpoint,
``u_ahb_regs/ahb_hrdata[15]``'s scan enable, is a path that only the flow SDC
has: it counts the ``scan_en`` input delay from the core clock's mean arrival
but bounds the crossing into ``ahb_clk`` without clock latency. Sign-off
holds ``scan_en`` constant in both modes, so the path does not exist there.

The worst remaining setup paths end at the instruction buffer's head
registers. One, read on the clock tree of commit 111c68b, runs from the
buffer's count through the aligner's select into ``head1``::

    414.6 ^ u_ibuf/count[2]$_SDFF_PP0_/CLK       (four delay buffers at the root)
    ...     (26 gates through u_aligner)
   1484.2 v u_ibuf/head1[403]$_DFF_P_/D
   1462.9 ^ u_ibuf/head1[403]$_DFF_P_/CLK       (gate u_head1_gate, four levels)
    -70.0   slack (VIOLATED)

The data path is about 1,070 ps. The tree builder balances the register tree
against the gated subtrees by four delay buffers at the register root, and
the ``head1`` registers still capture 62 ps before the counter launches.

Hold repair at FF then found 7,256 endpoints. It held one scan input,
``u_load_return/out_data[477]``'s, at -107.4 ps through 4,600 passes while it
inserted 4,597 buffers elsewhere, as the placement of d2935cd had done before
its chains were stitched in clock order (run r05). That start was stopped; the
stage now caps hold repair at 10% more cells and keeps the result. The last
start stopped there after 6,026 buffers, with -107.3 ps left.

4. Flow faults found
====================

* The chain report was overwritten by the stage, so a second start read its
  own output (FLW-0976). The stage now writes ``ifu_scan_chains_cts.txt``.
* ``repair_timing -max_passes 300`` did not bound setup repair, which held
  -89 ps from iteration 300 to 1,000; ``-max_iterations 300`` does.
* Stopping ``make`` left its OpenROAD session running, and two such sessions
  wrote into the results of a later start until they were ended by hand.

5. Global route
===============

Global routing of the tree database (no repair at this stage) ran its 30
extra iterations to remove overflow without clearing it, then dropped the
non-default rule of a clock net (GRT-0273) and began a second round, 40
minutes in. It was stopped there, so no overflow figure or congestion map
was written. The tree stage had added 760 clock buffers and 6,026 hold
buffers, taking the cells to 55.3% of the core less the macros, and the
chains stitched in clock order lengthened the placed wire by about 4% in a
scratch trial on the same placement.

6. Next
=======

* Find why hold repair leaves ``out_data[477]``'s scan input. It is position
  58 of chain 1, fed from ``u_loop_buffer/head_data[224]`` where the chain
  passes from one clock net to the next. The order was taken from arrivals at
  SS, and the hold check at FF may see the two nets the other way round.
* Give the ``head0`` and ``head1`` gates a later clock (a buffer ahead of each
  gate's clock pin after the tree), since the paths launched from the head
  registers had 100 to 160 ps to spare at placement, or shorten the
  count-to-head path in the RTL.
* Bound the flow SDC's ``scan_en`` crossing into ``ahb_clk`` like its input
  delay, so that repair does not spend passes on a path that sign-off does
  not time.
* Hang each SRAM clock pin on a net near the pin, or count the wire in the
  choice, so that the pins stay within 30 ps once the wires are routed.
* Share the scan net helper that the stage repeats from the placement's
  stitching script, when the placement stage next changes.

* Read global routing's congestion map at a bounded iteration count, and
  judge the hold buffers and the clock-order chains against it.

7. Not checked
==============

No global or detailed routing, GDS, power, IR or sign-off run was made on
this pass. The clock figures are from placement parasitics.
