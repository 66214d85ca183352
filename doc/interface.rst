..
   ==========================================================================
   interface.rst
   Ports, encodings, registers and ordering rules of the IFU
   ==========================================================================

=======================================
KARLOVAC-IFU Interface and Register Map
=======================================

The IFU is seen by the core through the dispatch, redirect and resolve ports
on its east edge, by L2 through an AXI4 read master on its west edge, by
software through an AHB-Lite slave, and by the vector unit through the
load-return pass-through from north to south. This document gives every port,
the instruction encodings that the IFU depends on, the register map, and the
outcome wherever two requests can meet on one address or resource. Every rule
that the testbench checks is stated here once.

1. Instruction format
=====================

1.1 Fetch packets and addresses
-------------------------------

A fetch packet (FP) is eight 32-bit words at a 32-byte aligned address. Word
``i`` occupies bits ``32*i+31 : 32*i`` of the 256-bit packet, and halfword
``h`` (0 to 15) occupies bits ``16*h+15 : 16*h``, so word ``i`` holds
halfwords ``2*i`` (low) and ``2*i+1`` (high). All program addresses are
halfword addresses ``pc[31:1]``. The FP of an address is ``pc[31:5]`` and its
halfword within the FP is ``pc[4:1]``. Instructions are ordered by ascending
halfword.

1.2 Header word
---------------

Word 7 of an FP is a header when its bits 31:28 are ``1110``. A header is
never dispatched, and halfwords 14 and 15 of such an FP hold no instruction.
The header fields are given in the following table.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
31:28      ``1110``    header marker
27:21      layout      bit ``i`` set: word ``i`` (0 to 6) holds two compact
                       instructions
20:19      opset       opcode page of the compact instructions
18:17      rbank       register bank of the compact instructions
16         sat         saturation flag of the compact instructions
15:14      cond        condition field of the compact instructions
13:0       pbits       bit ``2*i+j`` is the parallel bit of the compact
                       instruction in halfword ``j`` of word ``i``
=========  ==========  ======================================================

1.3 Instructions
----------------

A word that is not a header and not marked in the layout holds one 32-bit
instruction. A 32-bit instruction carries its parallel bit in bit 0 and its
unit slot in bits 3:1. A 32-bit instruction in word 7 must not have ``1110``
in bits 31:28.

A compact instruction ``c[15:0]`` carries its unit slot in ``c[2:0]``. Its
parallel bit is the header's pbits bit. It is expanded to 32 bits as follows.

=========  ==========================================
Bits       Expanded value
=========  ==========================================
31:30      ``10``
29:28      cond
27         sat
26:22      ``{rbank, c[15:13]}``
21:17      ``{rbank, c[12:10]}``
16:12      ``{rbank, c[9:7]}``
11:4       ``{opset, 2'b01, c[6:3]}``
3:1        ``c[2:0]``
0          parallel bit
=========  ==========================================

1.4 Execute packets
-------------------

A set parallel bit chains an instruction to the next one in address order,
across an FP boundary where needed. An execute packet (EP) starts at the
address that the stream reaches and ends at the first instruction whose
parallel bit is clear, or at its eighth instruction, whichever comes first.
An EP is illegal when two of its instructions name the same unit slot, or
when its eighth instruction has its parallel bit set. An illegal EP is
dispatched with ``dispatch_illegal`` set and ``dispatch_slot_valid`` all
clear, and the stream continues after its last instruction. The core is
expected to take an exception on it.

The address of an EP is the halfword address of its first instruction. The
end of an EP is the halfword address after its last instruction. An end at
halfword 14 of an FP with a header is the same stream position as halfword 0
of the next FP, because halfwords 14 and 15 hold no instruction. The IFU
reports such an end as halfword 14, and the core may give either form in
``redirect_loop_end`` and ``resolve_exit_pc`` with the same effect. In the same
way, a ``redirect_pc``, loop start or target at halfword 14 or 15 of an FP with
a header names the EP at halfword 0 of the next FP.

2. Ports
========

Every input of a pipeline interface is registered inside the IFU before it
is used, except the redirect port, whose address reaches the SRAMs through
one multiplexer (section 3.2). All ports are synchronous to ``clk`` unless the
table says otherwise. Widths are in bits.

2.1 Clocks, resets and test
---------------------------

The following ports carry clocks, resets and test controls.

================  ===  =====  ===============================================
Port              Dir  Width  Description
================  ===  =====  ===============================================
``clk``           in   1      core clock, 900 MHz (SDC clock ``core_clk``)
``rst_n``         in   1      core and AXI reset, asynchronous, active low
``ahb_hclk``      in   1      AHB clock, 400 MHz (SDC clock ``ahb_clk``)
``ahb_hresetn``   in   1      AHB reset, asynchronous, active low
``scan_en``       in   1      scan shift enable, 0 in functional mode
``scan_mode``     in   1      scan test mode, 0 in functional mode
``scan_in``       in   8      scan chain inputs
``scan_out``      out  8      scan chain outputs
================  ===  =====  ===============================================

2.2 Redirect (east, from the core)
----------------------------------

A redirect is taken at a rising edge of ``clk`` at which ``redirect_valid``
and ``dispatch_redirect_ready`` are both high. It discards every EP that has
not been accepted at or before that edge, and the next EP offered is the one
at ``redirect_pc``. An EP accepted at the same edge as the redirect counts as
accepted.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``redirect_valid``       in   1      a redirect is presented
``redirect_kind``        in   2      see the table below
``redirect_pc``          in   31     address of the next EP, ``pc[31:1]``
``redirect_loop_start``  in   31     first EP of the loop (kind resume)
``redirect_loop_end``    in   31     end of the loop's last EP (kinds loop
                                     and resume)
``redirect_loop_count``  in   16     iterations to run, counting the one that
                                     starts at ``redirect_pc``; 0 counts as 1
=======================  ===  =====  ==========================================

The kinds are as follows. Every redirect ends the loop that was active before
it, and kinds 1 and 2 start the one that they describe.

=====  ==========  =============================================================
Kind   Name        Meaning
=====  ==========  =============================================================
0      plain       misprediction, interrupt, exception or return from one
1      loop        start a hardware loop: its first EP is at ``redirect_pc``
2      resume      continue a loop at ``redirect_pc`` with its start at
                   ``redirect_loop_start``
3      (reserved)  taken as plain
=====  ==========  =============================================================

2.3 Dispatch (east, to the core)
--------------------------------

The dispatch port offers one EP a cycle. An EP is accepted at a rising edge
of ``clk`` at which ``dispatch_valid`` and ``dispatch_ready`` are both high.
While ``dispatch_valid`` is high and ``dispatch_ready`` low, every output of
the port holds its value, until the EP is accepted or a redirect or an
invalidate withdraws it. ``dispatch_ready`` may change in any cycle.

===========================  ===  =====  ======================================
Port                         Dir  Width  Description
===========================  ===  =====  ======================================
``dispatch_valid``           out  1      an EP is offered
``dispatch_ready``           in   1      the core accepts the offered EP
``dispatch_slot_valid``      out  8      bit ``s``: slot ``s`` holds an
                                         instruction
``dispatch_instr``           out  256    slot ``s`` in bits ``32*s+31:32*s``,
                                         compact instructions expanded; a slot
                                         that is not valid reads 0
``dispatch_pc``              out  31     address of the EP
``dispatch_next_pc``         out  31     address of the next EP that the IFU
                                         will offer (sequential, predicted or
                                         loop wrap)
``dispatch_pred_taken``      out  1      clear when ``dispatch_next_pc`` is the
                                         EP's end in either form of section 1.4
``dispatch_pred_hit``        out  1      the target buffer held an entry whose
                                         exit is this EP's end
``dispatch_pred_way``        out  1      the way of that entry
``dispatch_pred_counter``    out  2      the direction counter of the FP that
                                         holds the EP's last halfword
``dispatch_loop_active``     out  1      the EP belongs to a hardware loop
``dispatch_loop_remaining``  out  16     iterations left after the EP's own
``dispatch_illegal``         out  1      illegal EP (section 1.4)
``dispatch_bus_error``       out  1      part of the EP came from an FP that
                                         L2 answered with an error
``dispatch_redirect_ready``  out  1      a redirect can be taken
===========================  ===  =====  ======================================

An EP that carries ``dispatch_bus_error`` has ``dispatch_slot_valid`` all
clear, and its address is where the stream entered the failing FP or the EP
that reached into it. The IFU offers nothing after it until the next redirect.
Such an EP is never predicted taken, so ``dispatch_pred_taken`` is clear. Its
``dispatch_next_pc``, ``dispatch_pred_hit``, ``dispatch_pred_way``,
``dispatch_pred_counter`` and ``dispatch_illegal`` carry no meaning, and the
core does not resolve it. Its ``dispatch_loop_active`` and
``dispatch_loop_remaining`` are those of the stream at its address, as for any
other EP.

``dispatch_valid`` and ``dispatch_redirect_ready`` are low from the fourth
``clk`` edge after ``rst_n`` falls. ``dispatch_redirect_ready`` then stays low
until the core reset has been released and the clearing sweep (section 4.3)
has finished. It is also low while an invalidate runs, and it is high at all
other times. The core holds its redirect until ``dispatch_redirect_ready`` is
high. After reset and before the first redirect the IFU fetches nothing and
offers no EP.

2.4 Resolve (east, from the core)
---------------------------------

The core reports each resolved discontinuity, taken or not, on the resolve
port, one in a cycle, with the prediction state that came with its EP. A
resolve never waits. It updates the predictors only.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Description
=======================  ===  =====  ==========================================
``resolve_valid``        in   1      a resolve is presented
``resolve_kind``         in   2      0 conditional, 1 jump, 2 call, 3 return
``resolve_taken``        in   1      the discontinuity was taken
``resolve_exit_pc``      in   31     end of the last EP before the target
``resolve_target``       in   31     address of the target EP
``resolve_counter``      in   2      ``dispatch_pred_counter`` of that EP
``resolve_way``          in   1      ``dispatch_pred_way`` of that EP
``resolve_hit``          in   1      ``dispatch_pred_hit`` of that EP
=======================  ===  =====  ==========================================

2.5 AXI4 read master (west, to L2)
----------------------------------

The IFU issues only read bursts of two 128-bit beats for one 32-byte FP
(``axi_arlen`` 1, ``axi_arsize`` 4, ``axi_arburst`` INCR), with ``axi_arid``
0, so that L2 returns them in order. At most two reads are outstanding: the
demand miss and the next-line prefetch. ``rst_n`` is the link's ARESETn, so
L2 must reset its end of the link with it, and ``axi_arvalid`` is low at every
``clk`` edge at which ``rst_n`` is low.

====================  ===  =====  ============================================
Port                  Dir  Width  Description
====================  ===  =====  ============================================
``axi_arvalid``       out  1      read address valid
``axi_arready``       in   1      read address ready
``axi_araddr``        out  32     byte address, 32-byte aligned
``axi_arlen``         out  8      1
``axi_arsize``        out  3      4
``axi_arburst``       out  2      1 (INCR)
``axi_arid``          out  4      0
``axi_arcache``       out  4      ``0010`` (normal, non-cacheable,
                                  non-bufferable)
``axi_arprot``        out  3      ``100`` (instruction, secure, unprivileged)
``axi_rvalid``        in   1      read data valid
``axi_rready``        out  1      read data ready
``axi_rdata``         in   128    beat 0: bytes 0 to 15 of the FP
``axi_rresp``         in   2      SLVERR or DECERR marks the FP as an error
``axi_rlast``         in   1      last beat
``axi_rid``           in   4      read ID
====================  ===  =====  ============================================

An FP with an error response in either beat is forwarded once to the
instruction buffer marked with an error and is not written into the cache or
the loop buffer. Fetch stops at that FP. After it has been forwarded, no FP is
read from the cache, the loop buffer or L2 until the next redirect or an
invalidate that refetches (section 3.4). Only the next-line prefetch that the
failing FP's own request started can still be issued. ``axi_rready`` is low
while the line buffer is full.

2.6 AHB-Lite slave (west, on ``ahb_hclk``)
------------------------------------------

A 32-bit AHB-Lite slave with the usual signals: ``ahb_hsel``,
``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` (in), ``ahb_hreadyout``,
``ahb_hrdata[31:0]`` and ``ahb_hresp`` (out). Only word accesses are
supported, and any other size or an unmapped address gets an ERROR response.
Accesses to registers that live on the core clock take wait states while the
request crosses and returns (section 4.2). ``ahb_hreadyout`` is high whenever
the slave has no data phase. ``ahb_hclk`` may stop while no AHB transfer is in
progress.

2.7 Load-return pass-through (north to south)
---------------------------------------------

``load_return_in_data[511:0]`` and ``load_return_in_sideband[31:0]`` enter on
the north edge and leave registered once, one ``clk`` cycle later, as
``load_return_out_data`` and ``load_return_out_sideband`` on the south edge.
The register has no enable and no reset. Its output after reset is the value
last sampled.

3. Fetch behaviour
==================

3.1 Prediction
--------------

The target buffer is keyed by the FP that holds the last halfword before an
exit: for a resolve, the FP of ``resolve_exit_pc - 1``. It has two ways of
256 sets, indexed by ``pc[12:5]``, each entry holding a tag ``pc[31:13]``,
the exit halfword (``(resolve_exit_pc - 1)[4:1]``), the kind and the target.
The direction counters are indexed by ``pc[16:5]`` of the same FP. A
conditional entry predicts taken when its counter's upper bit is set; jump
and call entries always predict taken; a return entry takes its target from
the return stack. An exit at or before the point at which the stream enters
the FP is never taken, and an FP in which the stream meets no instruction (for
example one entered at halfword 14 of an FP with a header) passes on no
prediction. When both ways hold a taken exit for the FP, the earlier exit
predicts, and way 0 predicts on a tie.

A predicted call pushes its EP's end onto the return stack, and a predicted
return pops it. A push onto a full stack replaces its oldest entry, and a pop
of an empty stack leaves it empty. A return entry met with the predicted stack
empty predicts its stored target.

On a resolve:

- of kind conditional, the counter of the key FP is written with
  ``resolve_counter`` moved one step towards the outcome, saturating at 0
  and 3;
- that is taken, the target buffer entry of the key FP is written, in way
  ``resolve_way`` if ``resolve_hit`` is set, else in the way that the set's
  replacement bit names;
- of a call, ``resolve_exit_pc`` is pushed onto the committed copy of the
  return stack, and of a return, that copy is popped.

Calls and returns are resolved taken. Each set's replacement bit is set to way
0 by a core reset and names the other way after each write made with
``resolve_hit`` clear.

A prediction is only a hint: an EP's contents never depend on it. Where a
predicted exit does not fall at the end of an EP, the IFU drops the
prediction, refetches the same EP's FPs sequentially and clears the entry, and
the EP is offered as if no entry had existed. A redirect copies the committed
return stack into the predicted one, and so does every refetch, whether after
such a stale entry, after a loop end inside an EP (section 3.3) or after an
invalidate (section 3.4).

Counter writes take the array's write port in the cycle after the resolve.
Target-buffer writes wait in a four-entry queue for a cycle in which fetch
does not read the array. A resolve that finds the queue full is dropped.

3.2 Redirect latency
--------------------

On a cache or loop-buffer hit, the target EP is offered four cycles after the
edge that takes the redirect, and five when the target EP spans two FPs. With
``dispatch_ready`` held high it is accepted at the edge four (or five) cycles
after that edge. Fetch reads win every array in the redirect cycle and the
one after it, so a fill beat or a target-buffer update never delays a
redirect.

3.3 Hardware loops
------------------

A redirect of kind loop starts a loop from ``redirect_pc`` to
``redirect_loop_end`` for ``redirect_loop_count`` iterations. The IFU offers
the EP at the loop start after the EP whose end is ``redirect_loop_end`` until
the count is used up, and then continues sequentially. A loop stays active
until its count is used up or a redirect is taken, wherever predictions lead
the stream. The first EP of each iteration after the first is the loop start.
``dispatch_loop_remaining`` gives the iterations that follow the EP's own, so
the core can save it and resume the loop with a redirect of kind resume. A
loop is replayed from the loop buffer when its FPs after the first fit in 64
rows. Of a longer loop only the first FP is kept, in the head register, and
each later iteration takes that FP from there and the rest from the cache, at
the same rules. Only one loop is active in the IFU. A redirect of kind loop or
resume replaces it, and nested loops are the core's to save and resume.

A loop's end must fall at the end of an EP. Where it does not, the IFU
treats the wrap as a wrong prediction: the loop ends and the stream
continues sequentially through the EP that covers the loop end. The
``dispatch_loop_active`` and ``dispatch_loop_remaining`` of that EP are free.

3.4 Invalidate
--------------

An invalidate (section 5) clears every tag, every target-buffer entry, the
loop head and every loop-buffer row, empties the instruction buffer, and marks
the data of every outstanding read to be discarded on arrival. It then
refetches from the oldest EP not yet accepted, unless a bus-error EP has been
accepted since the last redirect, in which case nothing is fetched. No EP
fetched before the invalidate is offered after it completes.

3.5 Cache replacement
---------------------

Each of the 256 cache sets has a replacement bit that names the way into
which the next fill of the set is written. A fill sets the bit to the other
way, and a fetch read that hits sets it to the way that hit. After a hit,
the next fill of the set therefore replaces the FP that hit, and after a
fill it replaces the other FP of the set. Reset sets every bit to way
0, and an invalidate leaves the bits as they are.

A fill counts when its line is written into the cache, which can be some
cycles after L2 returned it (section 3.2). Every read that hits counts,
including reads on a path that a redirect later discards. An FP with a bus
error and an FP fetched with the cache disabled are not written, and leave
the bit as it is.

For example, FPs A, B and C share a set. After A and B are filled and A is
read again, a fill of C replaces A, so the next fetch of A reads L2 while B
still hits.

This rule replaces the FP that was used last, not the one used least
recently, so three FPs that share a set cost more L2 reads than they would
under least-recently-used replacement. A change to least-recently-used
replacement is open.

4. Resets and crossings
=======================

4.1 Resets
----------

``rst_n`` resets the core-clock logic and the AXI link. ``ahb_hresetn``
resets the AHB slave. Either reset must be held low for at least 8 cycles of
each running clock. Each is synchronized into both clocks, and every register
has a synchronous reset or none.

After ``rst_n`` alone: every EP, loop, predictor, cache line and outstanding
read is gone, counters read 0, and ``CTRL`` returns to its reset value. The
AHB side answers any access to a core-clock register with ERROR while the
core reset, as seen on ``ahb_hclk``, is asserted, and until the core side
reports that it is out of reset.

After ``ahb_hresetn`` alone: the AHB slave's own state clears, and any
crossing in progress is abandoned on both sides. The core side keeps its
registers and goes on fetching and dispatching.

An AHB access whose address phase falls in the cycles in which the slave's
synchronized reset is still asserted after ``ahb_hresetn`` has risen is not
lost. Its address phase is captured, ``ahb_hreadyout`` is held low, and it
completes once the slave is out of reset. This relies on the fabric driving
``ahb_htrans`` IDLE and ``ahb_hready`` high while ``ahb_hresetn`` is low, as
the protocol requires.

4.2 Crossings
-------------

Register writes cross from ``ahb_hclk`` to ``clk`` and read data crosses back
by a request and acknowledge handshake. Both halves clear when either reset
is asserted.

4.3 Clearing sweep
------------------

After a core reset, 256 cycles clear every tag and target-buffer entry and
set every direction counter to weakly not-taken (1). Fetch and redirects wait
for it.

5. Registers
============

The registers are at word addresses of the AHB slave. Bits that the table
does not name read 0, and writes to them are ignored. Writes to read-only
registers are ignored with an OKAY response.

=======  ===============  ====  ===========================================
Offset   Name             Type  Description
=======  ===============  ====  ===========================================
0x000    ``CTRL``         RW    bit 0 cache enable, bit 1 prediction enable,
                                bit 2 loop buffer enable, bit 3 prefetch
                                enable; reset value ``0xF``
0x004    ``INVALIDATE``   RW    write 1 to bit 0 to start an invalidate,
                                reads 1 while the invalidate holds
                                ``dispatch_redirect_ready`` low
0x008    ``STATUS``       RO    bit 0 core out of reset, bit 1 sweep or
                                invalidate running, bit 2 loop active
0x00C    ``LOOP_COUNT``   RO    ``dispatch_loop_remaining`` of the last EP
                                accepted
0x010    ``PERF_CTRL``    RW    write 1 to bit 0 to clear every counter,
                                reads 0
0x020    ``PERF_EP``      RO    EPs accepted
0x024    ``PERF_CYCLES``  RO    cycles since the counters were cleared
0x028    ``PERF_HIT``     RO    FPs read from the cache with a hit, also on
                                a path that a redirect then discards
0x02C    ``PERF_MISS``    RO    fetch reads that miss the cache, which is
                                every fetch while the cache is disabled,
                                whether L2 or the line buffer then serves it
0x030    ``PERF_LOOP``    RO    FPs read from the loop buffer or head
0x034    ``PERF_REDIR``   RO    redirects taken
0x038    ``PERF_STALL``   RO    cycles with ``dispatch_valid`` high and
                                ``dispatch_ready`` low
=======  ===============  ====  ===========================================

Every register lives on the core clock, and the AHB side holds only the
crossing, so ``CTRL`` keeps its value through an AHB reset alone. With the
cache disabled every fetch reads L2, by its own read or by the next-line
prefetch of the FP before it, and nothing is allocated. With prediction
disabled ``dispatch_pred_hit`` is clear and no EP is predicted taken, except
that hardware loops still wrap. With the loop buffer disabled loops run from
the cache.

6. Requests that meet
=====================

The outcome of each pair of requests that can meet on one address or
resource is given in the following table.

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
redirect and resolve in one cycle              both are taken; the resolve's
                                               return-stack change is applied
                                               before the redirect copies the
                                               committed stack
redirect while an EP is offered                the EP is discarded
fetch read and fill write on one array         the read wins; the fill waits
                                               in the line buffer
fetch read and target-buffer write             the read wins; the write waits
                                               in its queue
invalidate during a fill                       the fill's data is discarded
invalidate during a loop replay                the loop goes on, from L2 and
                                               then the cache, and is
                                               captured again
counter clear and increment in one cycle       the clear wins
AHB write to ``CTRL`` while fetching           the new enables apply from the
                                               next FP fetched
two resolves to one key FP in the queue        applied in order
``INVALIDATE`` written during an invalidate    the invalidate starts again
=============================================  ===============================
