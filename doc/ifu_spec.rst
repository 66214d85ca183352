..
   ==========================================================================
   ifu_spec.rst
   Specification of the instruction fetch and dispatch unit
   ==========================================================================

==========================
KARLOVAC-IFU Specification
==========================

1. Design
=========

The IFU is the instruction fetch and dispatch unit of one VLIW DSP core, one
of eight identical cores in the cluster of a 5G baseband modem. It fetches
256-bit fetch packets (FPs) from a two-way 16 KB instruction cache or from a
loop buffer, predicts where the fetch stream leaves its sequential path,
assembles execute packets (EPs) across FP boundaries, expands compact
instructions and dispatches up to eight instructions a cycle to the eight
functional-unit slots of the core. It also carries the load-return bus of the
vector unit from its north edge to its south edge through one register stage.

The block is implemented flat in ASAP7 as one level with top module ``ifu``.
It runs at 900 MHz (1.111 ns) at the slow corner (SS, 0.63 V, 100 C) with 5%
OCV, and hold is also met at the fast corner. The standard-cell logic is
estimated at about 48,000 placed cells, and the arrays are ten SRAM macros.

The core owns branch semantics, delay slots, interrupts and exceptions. It
steers the IFU with redirects, which take effect at once and discard the EPs
not yet accepted, and it reports each resolved discontinuity on the resolve
port so that the predictors learn. The prediction state that an update needs
leaves with the EP on the dispatch port and comes back with the resolve, so an
update does not read a predictor array. Cache fills come from L2 through a
128-bit AXI4 read master, and software reaches the control registers through a
32-bit AHB-Lite slave on the fabric clock.

1.1 Instruction format
----------------------

An FP is eight 32-bit words at a 32-byte aligned address. When word 7 is a
header, its layout bits mark the words that hold two 16-bit compact
instructions, and its other bits give the expansion fields and the parallel
bits of those compact instructions. Every other instruction is 32 bits wide. A
set parallel bit chains an instruction to the next one, and a chain of one to
eight instructions forms an EP, which can span two FPs. Each instruction names
one of the eight unit slots. Addresses are halfword addresses (``pc[31:1]``),
and a target can be any halfword of an FP, in which case the halfwords ahead of
it are suppressed. The encodings, the expansion of compact instructions and the
rules for illegal EPs are given in the interface specification, section 1.

2. Pipeline
===========

2.1 Stages
----------

The core-clock pipeline has four stages from fetch address to dispatch
register. The work of each stage is given in the following table.

=====  ==========================================================  ========================
Stage  Work in the cycle                                           Result written to
=====  ==========================================================  ========================
F1     Selects the next FP address from the redirect, the loop     SRAM address and control
       wrap, the return stack, the target buffer or the            pins
       sequential address, arbitrates the arrays and drives the
       SRAM addresses.
F2     Reads the cache data and tags, the target buffer, the       instruction buffer
       counters and the loop buffer, compares the tags, selects
       the way and pre-decodes the FP (instruction starts,
       compact and parallel bits of each halfword).
A      Finds the current EP in the instruction buffer from the     packet register
       pre-decode bits and rotates it into place, together with
       the header fields of the FP that each instruction came
       from.
D      Decodes the header fields, expands compact instructions,    dispatch register
       decodes the unit fields and drives the crossbar to the
       eight slots.
=====  ==========================================================  ========================

The instruction buffer holds ``IBUF_DEPTH`` FPs (4 to 8 accepted, 8 in this
implementation) with their pre-decode bits and decouples fetch from dispatch.
Its FPs sit in a ring of ``IBUF_DEPTH`` slots, each behind a clock gate that
opens only for a write, and the aligner reads the oldest two through a
one-hot read position. Each EP releases the FPs whose last instruction it
holds, none, one or two, so the aligner's result only rotates the read
position and updates the count, and the FP data never moves between slots.

Header decode, expansion and the crossbar stay in the single D cycle, because
the core decodes the operations in the cycle after it accepts them. The dispatch register drives the
dispatch port directly and holds its value while ``dispatch_valid`` is high and
``dispatch_ready`` low.

2.2 Prediction
--------------

The target buffer is keyed by the FP that holds the last halfword before an
exit. When it hits in F2 and the entry predicts taken, its target drives the
SRAM addresses in the same cycle and the halfwords after the exit are dropped,
so a correctly predicted discontinuity costs no fetch cycle. This matters
because EPs of eight 32-bit instructions consume one FP a cycle, and no buffer
depth can then hide a lost fetch cycle. A conditional entry follows its
direction counter, and a return takes its target from the return stack. The
return stack holds eight entries in flops, in a predicted and a committed
copy, and each redirect or refetch copies the committed copy into the
predicted one. The target buffer forms its outcome for both directions of a
conditional entry, and the counter that the FP carries, with the writes given
below, picks one. The EP's direction and its ``dispatch_pred_counter`` thus
come from the same value.

Updates come only from the resolve port. A counter update is a write without
a read. It uses the write port of the counter file in the cycle after the
resolve and writes the value that came back on ``resolve_counter``, moved one
step towards the outcome. The counter file returns the old value when a write
lands at the edge of its read, so F2 takes a write that landed at its read edge
or lands in F2 in place of the value read, and an FP that waits on L2 takes
every write to its counter while it waits. Such an FP keeps both directions
of its decision, and the counter at the reply picks its exit, target, return
stack push or pop and loop end. Target-buffer writes wait in a
four-entry queue for a cycle in which fetch does not read the array. A
prediction is only a hint, and an exit that does not fall at the end of an EP
is dropped as given in the interface specification, section 3.1.

An FP with a header holds no instruction at halfwords 14 and 15. A stream that
enters such an FP there, which happens after a return or jump to the halfword
14 form of an end at word 6, is past every exit in it, so no target-buffer
entry of that FP is taken (interface specification, section 3.1). Whether the
FP has a header is known only from its data in F2. The decision is therefore
formed for both cases, and the header of the FP in F2, or of the fill reply
after a miss, picks one of the two. The pick is a module of its own, which
synthesis keeps, so that the cache way select stays two multiplexer levels
from the target-buffer jump and the buffer write.

2.3 Redirect latency
--------------------

A redirect passes from its pins through the fetch-address multiplexer to the
SRAM address pins in the cycle in which it arrives, so F1 is the redirect
cycle. The following table counts from edge 0, the edge at which
``redirect_valid`` and ``dispatch_redirect_ready`` are both high, with
``dispatch_ready`` held high and the target in the cache or the loop buffer.

====  ====================================  ========================================
Edge  Target EP in one FP (n)               Target EP across FPs n and n+1
====  ====================================  ========================================
0     SRAMs take the address of FP n        SRAMs take the address of FP n
1     FP n enters the instruction buffer    FP n enters the instruction buffer,
                                            SRAMs take FP n+1
2     EP enters the packet register         FP n+1 enters the instruction buffer
3     EP enters the dispatch register       EP enters the packet register
4     EP accepted                           EP enters the dispatch register
5                                           EP accepted
====  ====================================  ========================================

The latency is therefore 4 cycles, and 5 cycles when the target EP spans two
FPs, which meets the limit of 5 cycles. Fetch reads win all arrays at edges 0
and 1. A fill write waits in the line buffer, with ``axi_rready`` low when the
buffer is full, and a target-buffer write waits in its queue, so neither can
move the second read of a two-FP target.

2.4 Loops
---------

A redirect of kind loop gives the first EP of the loop (any halfword), the end
of its last EP and the trip count. The first iteration runs from the cache and
is captured. The first FP of the loop goes with its pre-decode bits into the
loop head register, and the FPs after it go into rows 0 to 63 of the loop
buffer. Each row is marked valid by a capture without a bus error. Later
iterations replay from the head register and the loop buffer while the cache
idles, and the fill unit prefetches the lines after the loop end.

At the wrap the instruction buffer takes the head FP from its register and the
next row from the array in the same cycle, so the first EP of an iteration is
complete even when it spans the head FP and row 0. An EP spans at most two FPs,
so every row holds the end of at least one EP, and one row read a cycle keeps
pace with one EP a cycle. A loop that spans up to 65 FPs replays at 1.0 EP a
cycle, which covers a loop of 64 packets that starts in the middle of a packet.
Of a longer loop only the first FP is kept, in the head register, and the rest
runs from the cache under the same rules.

Against a loop end at halfword 0 of an FP, a target-buffer exit at halfword 13
or 14 of the last FP comes before the loop end when that FP has no header, and
is the loop end itself when it has one. The header picks the decision as in
section 2.2, so the exit wins over the wrap only in the first case, in the
first iteration as in the others.

The head register keeps the head FP's counter and whether the target buffer
held an entry for it. The counter follows every write to the head FP's index.
An entry that the target buffer writes for the head FP after the head's own
lookup counts as a hit too when the last halfword of its EP lies at or after
the loop start, since only such an entry would hit in the head's lookup. An
entry for an EP that ends at the loop start or ahead of it is never taken
inside the loop and costs no cycle. While the head has a hit, the head copy is not
written together with the last FP, so the head is fetched in the next cycle
with a lookup of its own and shows the entry, at the cost of one cycle of
fetch for each iteration.

The head register and the 64 row-valid flops are cleared by each redirect of
kind loop, by a resume that names another loop start or end, and by an
invalidate. A resume of the same loop keeps them. A replay or redirect that
reaches a row not yet valid fetches that FP from the cache and captures it.
This covers a branch inside the first iteration, an interrupt during it and a
bus error during capture. The first wrap must not collide with the capture of
the last FP, and loops of 1, 2 and 3 FPs are the test of that.

Each EP carries ``dispatch_loop_remaining``, the iterations that follow the
one it belongs to. The core saves it across an interrupt and resumes the loop
with a redirect of kind resume, which names the loop start separately from the
address at which the stream continues (interface specification, section 3.3).

2.5 Throughput
--------------

From the loop buffer the IFU dispatches one EP a cycle without bubbles, by the
argument of section 2.4. F1 issues a read when the instruction buffer has room
for it after F2's writes, or will be exactly full after them, since the
packet register then pops an FP in the same cycle unless dispatch stalls. An
F2 that finds the buffer full writes nothing and reads its own FP again. The
wrap writes two FPs, the last FP and the head copy, and with this rule it does
not hold back the read of row 0 at a depth of 4.

From the cache, fetch delivers one FP a cycle. An EP of the sustained workload
(section 6) holds about four instructions of 16 or 32 bits, which is 4 to 8
halfwords or a quarter to half of an FP. Fetch thus runs two to four times
ahead of dispatch, and the instruction buffer stays near full between
discontinuities. A correctly predicted discontinuity costs no fetch cycle
(section 2.2), so only redirects take dispatch cycles. A redirect on a hit
delivers its target 4 or 5 cycles after the edge that takes it, against one
cycle for the next sequential EP, so it costs 3 or 4 cycles. At 0.9 EP a cycle
the workload can lose 1/0.9 - 1 = 0.11 cycles an EP, which allows one redirect
in about 30 to 40 EPs. With a taken discontinuity every 8 to 16 EPs this is one
wrong prediction in about three taken discontinuities. The outcomes of the
workload are biased and learnable, so after warm-up the predictors are
expected to stay well inside that rate, and the workload run measures it. The
argument does not depend on ``IBUF_DEPTH``, and the throughput is measured at
each depth from 4 to 8 (section 12).

3. Units
========

The IFU is built from the thirteen units in the following table, each at full
size. SRAMs, clock gates and synchronizers are instantiated only through their
wrapper modules.

===========================  ======================  ============================================
Unit                         Module                  Contents
===========================  ======================  ============================================
Fetch address                ``ifu_fetch_addr``      next-FP select, SRAM addresses, array
                                                     arbitration, with ``ifu_header_select``
                                                     for the pick of the F2 decision by the
                                                     FP's header
Instruction cache            ``ifu_icache``          16 KB in two ways of 256 sets of one FP, tag
                                                     compare, way select, fill write
Fill                         ``ifu_fill``            AXI4 read master of 128 bits, two beats a
                                                     line, next-line prefetch, line buffer
Target buffer                ``ifu_btb``             two ways of 256 sets with exit halfword,
                                                     kind and target, update queue
Direction predictor          ``ifu_bimodal``         4,096 two-bit counters, addressed in F1,
                                                     written from the resolve port
Return stack                 ``ifu_return_stack``    eight entries in flops, predicted and
                                                     committed copies
Loop buffer                  ``ifu_loop_buffer``     loop head register, 64 rows with row-valid
                                                     flops, capture and replay
Instruction buffer           ``ifu_ibuf``            ring of ``IBUF_DEPTH`` FP slots with
                                                     pre-decode bits, one-hot read position
Aligner                      ``ifu_aligner``         EP start and end from the pre-decode bits,
                                                     rotator over two entries
Header decode and expansion  ``ifu_expand``          header decode and eight compact-to-32-bit
                                                     expanders
Dispatch                     ``ifu_dispatch``        unit decode, crossbar to eight slots,
                                                     dispatch register, valid and ready
Load-return pass-through     ``ifu_load_return``     544-bit register stage from north to south
Control                      ``ifu_ahb_regs``        AHB-Lite slave, registers, performance
                                                     counters, crossings to the core clock
===========================  ======================  ============================================

A redirect arrives late in its cycle (the port budget leaves about 510 ps of
the 1,111 ps period), so registers loaded on a redirect take it at their data
input, as a last select, and not at a clock-gate enable, which the tree
reaches earlier than the registers behind it:

- The fill unit loads its line and read addresses on an allocation that
  leaves the cancel and the invalidate out. The read address loads in every
  cycle with no read waiting, since ``axi_araddr`` is seen only with
  ``axi_arvalid``. A line entry whose address was loaded in a cancelled cycle
  is marked empty, so that it serves no later demand; such a cycle can cost
  a clean line that a demand after the redirect would have found.
- The instruction buffer's write valids leave the flush out, and the buffer
  clears its count and write position on the flush as the last select.

4. Memories
===========

The ten macros are fake SRAMs of the ASAP7 platform. Their Liberty views are
typical-only, so the figures that rest on them are estimates, and sign-off
derates them by 10%. The use of each macro is given in the following table.

=============  ======================  =====  =============  ==========  ==============================
Function       Macro                   Count  Size (um)      Area (um2)  Organization
=============  ======================  =====  =============  ==========  ==============================
Cache data     ``fakeram_256x128``     4      16.72 x 84.00  5,617.9     ways 0 and 1, low and high 128
                                                                         bits of an FP
Cache tags     ``fakeram7_256x32``     2      8.36 x 42.00   702.2       one a way, tag ``pc[31:13]``,
                                                                         valid and parity in 21 bits
Target buffer  ``fakeram_256x64``      2      16.72 x 42.00  1,404.5     one a way, tag, exit halfword,
                                                                         kind, target and valid in 57
                                                                         bits
Counters       ``fakeregfile_128x64``  1      8.36 x 33.60   280.9       128 rows of 32 counters,
                                                                         separate read and write ports
Loop buffer    ``fakeram7_64x256``     1      33.25 x 46.80  1,556.1     one FP a row
Total                                  10                    9,561.6
=============  ======================  =====  =============  ==========  ==============================

The macros occupy 9,562 um2. Their pins sit on one vertical edge on M4, and
their obstructions cover M1 to M4, so M5 to M7 route over them. The cache has
256 sets of two ways of one 32-byte FP, indexed by ``pc[12:5]``, which gives
16 KB. The platform model of ``fakeregfile_128x64`` has a single shared address
port, unlike its LEF and Liberty views, and the model of ``fakeram7_64x256`` is
an empty black box, so the project writes simulation models of both behind
their wrappers.

After a core reset, a sweep of 256 cycles clears every tag and target-buffer
entry and sets every counter row to weakly not-taken (1) through the write
port. Fetch and redirects wait for it, about 285 ns at 900 MHz. An invalidate
clears the tags and the target buffer in the same way. It also clears the loop
head and rows, empties the instruction buffer and marks the data of every
outstanding read to be discarded on arrival, so that a fill in flight cannot
write old code back after the clear (interface specification, section 3.4).

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The clock names below are fixed, because the locked limits use them.

============  ==============  =========  =======  ============================================
SDC clock     Port            func       shift    Sinks
============  ==============  =========  =======  ============================================
``core_clk``  ``clk``         1.111 ns   10 ns    every macro and all logic except the AHB
                                                  side of the control unit
``ahb_clk``   ``ahb_hclk``    2.5 ns     10 ns    AHB-Lite slave and its half of each crossing
============  ==============  =========  =======  ============================================

The two clocks are asynchronous to each other. Setup uncertainty is 30 ps and
hold uncertainty 8 ps on both clocks in both modes. The modes are given in the
following table.

======  ===========  =============  ========================================
Mode    ``scan_en``  ``scan_mode``  Use
======  ===========  =============  ========================================
func    0            0              functional operation
shift   1            1              scan shift at 100 MHz on both clocks
======  ===========  =============  ========================================

Register writes cross from ``ahb_clk`` to ``core_clk`` by a request and
acknowledge handshake, and read data and status cross back the same way, with
wait states on the AHB side. Every register lives on the core clock, and the
AHB side holds only its half of the crossings. Paths between the clocks are
bounded by a maximum delay of one ``core_clk`` period with clock latency
ignored, and are not cut, because the data of a handshake must settle before
the synchronized request uses it.

Clock gates are the ICG cell behind the clock-gate wrapper, with the test
enable on ``scan_en``. The SRAM clock pins are taken off the macro tree that
the tree builder would make, which clocks them about 150 ps early, and are hung
on the register tree within 30 ps of the mean arrival at the port registers.
Port registers are held to the sign-off's window of 5% of the period, 55.5 ps,
of that mean. The tree aims at 30 ps for them, which run r13 missed at one
load-return output register (35.8 ps at SS), and the useful-skew groups of
port registers below are set inside the window.

The reference for both is the mean ``core_clk`` register arrival that the
port budgets of the constraints count from, each arrival taken midway
between its early and late value at SS. The tree stage and global route set
the SRAM clock pins 10 ps after that mean, within 10 ps. The routed ECO then
sets each pin by the setup slack on its two sides, within 25 ps of the mean:
where either side is short, the pin moves by half the difference of the two
sides, as far as the hold slack of its inputs allows where a hold cell would
cost setup. The path that binds runs from the counter file's read data
through the target buffer and the fetch address into the cache SRAM
addresses, so the counter file's read clock and the target buffer sit early
of the mean and the cache SRAMs late. Register skew of ``core_clk`` is held
to 60 ps at SS over every register outside the useful-skew groups of the
following table.

A clock gate's enable is checked at the gate's own clock pin, which the tree
reaches one subtree depth, 75 to 220 ps, before the registers behind the
gate. On global routes of run r21, every large setup miss at a gate enable
was at such a gate, while the registers behind it had slack to spare on the
paths that leave them. Each group below is the set of registers behind the
gates of the named registers. The routed ECO puts the stated delay ahead of
each gate's clock pin, which moves the enable check and the registers
together, and its setup repair covers what the delay leaves. The project's
clock report holds each group to the 60 ps limit with the other registers
once its delay cells' own delay is taken back. Run r14 also delayed the
fill unit's line and read address registers by 20 ps each, for gate enables
from ``redirect_valid`` (-26.7, -9.5 and -32.8 ps in r13). Those registers
now load on an allocation that leaves the cancel out (section 3, fill), so
their enables start at registers and the fill groups are gone. They are port
registers, which could take one cell at most: a trial with 40 ps on the line
addresses put them 57.2 ps after the mean, beyond the port window.

==========================  =========  ==========================================  ==========================================
Registers                   Delay at   Paths served (slack at SS on global         Paths that pay (slack at SS on global
                            SS (ps)    routes in r21)                              routes in r21)
==========================  =========  ==========================================  ==========================================
packet register             60         packet gate enable from the EP end search   every path from the packet register
(``u_aligner/pkt``)                    (-37.1 ps)                                  (+125.3 ps)
loop head register          160        head gate enable from ``redirect_valid``    every path from the head register
(``u_loop_buffer/head_*``)             (-103.2 ps)                                 (+215.4 ps)
==========================  =========  ==========================================  ==========================================

5.2 Resets
----------

The resets ``rst_n`` and ``ahb_hresetn`` are asynchronous active-low inputs.
Each is synchronized into both clocks. Every flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. The synchronized
reset of each domain is ORed into every clock-gate enable of that domain, so a
gated register resets even while its enable is low. A reset must be held low
for at least 8 cycles of each running clock, which is 20 ns in mode func with
both clocks running, so that it passes the synchronizers and reaches the gated
registers. In ``scan_mode`` the synchronized resets follow the pins, so that
test can control them. ``rst_n`` is also the reset of the AXI link (its
ARESETn), since the protocol has one reset for both ends of a link. The
synchronized reset acts only from the third edge, so ``axi_arvalid`` is also
gated with the ``rst_n`` pin, which keeps it low at every edge at which
``rst_n`` is low.

What each reset does alone is given in the following table. No port
accepts a transfer while the logic behind it is in reset.

=====================  ========================================  ==================================
Reset                  Core-clock side                           AHB side
=====================  ========================================  ==================================
``rst_n`` alone        Empties the instruction buffer, ends the  Abandons any crossing in progress.
                       loop, clears the return stacks, the       Accesses to core-clock registers
                       target-buffer queue, the fill unit and    get ERROR while the core reset, as
                       its outstanding reads, and the            seen on ``ahb_hclk``, is asserted
                       performance counters, and sets ``CTRL``   and until the core side reports
                       to ``0xF``. The clearing sweep then       that it is out of reset.
                       runs. ``dispatch_redirect_ready`` stays
                       low until it ends, and nothing is
                       fetched before the first redirect.
``ahb_hresetn`` alone  Abandons the core half of any crossing.   Clears the slave. An access whose
                       All registers keep their values, and      address phase falls while the
                       fetch and dispatch go on.                 synchronized reset is still
                                                                 asserted is captured in flops
                                                                 without reset and completed
                                                                 afterwards, with ``ahb_hreadyout``
                                                                 low meanwhile.
=====================  ========================================  ==================================

The load-return register has neither reset nor enable and passes data through
either reset.

6. Sustained workload
=====================

The throughput limit from the cache applies to the sustained workload, which
is defined by the properties in the following table. The program fits in the
cache, and ``dispatch_ready`` is held high while the figure is measured.

==================  ==============================================================
Property            Definition
==================  ==============================================================
EP size             one to eight instructions, with a mean near four
Packets             compact FPs, with a header and compact pairs, mixed with FPs
                    of 32-bit instructions
EP placement        EPs that span FP boundaries
Discontinuities     a taken discontinuity every 8 to 16 EPs, including calls and
                    returns
Outcomes            conditional outcomes in fixed biased patterns that the
                    predictors can learn
Source              the cache, after a warm-up that loads the program and trains
                    the predictors
==================  ==============================================================

7. Error handling
=================

The response to each error or limit case is given in the following table,
with the section of the interface specification that states the rule.

================  ========================================================  =========
Case              Condition and response                                    Interface
================  ========================================================  =========
Bus error         SLVERR or DECERR in either beat of a fill. The FP is      2.3, 2.5
                  forwarded once to the instruction buffer marked with an
                  error and is written into neither the cache nor the loop
                  buffer. The EP that reaches into it is offered with
                  ``dispatch_bus_error`` and no slot valid, and nothing
                  follows until the next redirect.
Illegal EP        A unit slot is named twice, or the eighth instruction     1.4
                  has its parallel bit set. The EP is offered with
                  ``dispatch_illegal`` and no slot valid, and the stream
                  continues after its last instruction. The core takes an
                  exception.
Long loop         The FPs after the first do not fit in 64 rows. Only the   3.3
                  first FP is kept, in the head register, and the rest
                  runs from the cache under the same rules.
Loop end          The loop end does not fall at the end of an EP. The wrap  3.3
                  is treated as a wrong prediction, the loop ends and the
                  stream continues sequentially through the EP that covers
                  the loop end.
Nested loop       A redirect of kind loop or resume replaces the active     2.2, 3.3
                  loop. The core saves the outer loop and resumes it with
                  a redirect of kind resume.
Interrupt         An interrupt or exception redirect ends the active loop.  2.2, 3.3
                  The core saves ``dispatch_loop_remaining`` and returns
                  with a redirect of kind resume.
Stale entry       A predicted exit does not fall at the end of an EP. The   3.1
                  prediction is dropped, the FPs are refetched
                  sequentially and the entry is cleared.
Redirect kind 3   Taken as plain.                                           2.2
Queue full        A resolve that finds the target-buffer queue full is      3.1
                  dropped.
================  ========================================================  =========

8. Floorplan
============

8.1 Outline
-----------

The outline is set by the standard-cell utilization, which starts at 48%
because the aligner is wire-bound. At the first synthesis the standard-cell
area is expected near 6,400 um2 (6,000 scan flops at 0.36 um2 and 42,000 other
cells at 0.10 um2, an estimate). At 48% the core area is
9,562 + 6,400 / 0.48 = 22,900 um2, which at 1.6:1 with the long side
north-south is 119.6 x 191.4 um, taken as 120 x 192 um (23,040 um2). The
die adds a margin of about 1 um around this core area. The outline is
recomputed from the first synthesized area and fixed at RTL freeze.
The two stacked data macros and the band between them need about 180 um of
height (2 x 84 um and the band), so a smaller outline changes the macro
arrangement rather than the utilization.

The first synthesis of the full RTL set ``IBUF_DEPTH``. Each buffer entry
costs about 1,600 placed cells, and the placed design came to 44,623 cells at
depth 6 and 47,750 at depth 8 (run r02), so the depth is 8, nearest the
48,000-cell estimate. At depth 8 the scan netlist has 6,849 um2 of standard
cells, which gives a core of 9,562 + 6,849 / 0.48 = 23,830 um2, placed as
122.04 x 195.48 um in a die of 124.20 x 197.64 um. These figures are
recomputed by the floorplan script at every synthesis until RTL freeze.

At RTL freeze (commit 08df33d) the scan netlist has 7,659.2 um2 of standard
cells, which gives a core of 9,561.6 + 7,659.2 / 0.48 = 25,518.3 um2. On the
site and row grid this is a core of 126.360 x 201.960 um (25,519.7 um2)
inside a die of 128.520 x 204.120 um (26,233.5 um2), and this outline is
fixed.

The cell estimate of the plan, 48,000 placed cells, was met at the first
synthesis and has grown since with the timing rounds on the instruction
buffer, the aligner and the fetch address. The estimate is corrected to about
57,400 placed cells at sign-off. It is an estimate and not a limit: no cell
is added to reach it and none is removed to stay under it. The placed logic
of the frozen RTL is broken down by unit in the following table (run r13,
standard cells after placement and its repair, before the clock tree).

===========================  ======================  ===========
Unit                         Module                  Cells
===========================  ======================  ===========
Instruction buffer           ``ifu_ibuf``            14,958
Aligner                      ``ifu_aligner``         6,834
Fetch address                ``ifu_fetch_addr``      5,551
Dispatch                     ``ifu_dispatch``        3,795
Target buffer                ``ifu_btb``             3,265
Return stack                 ``ifu_return_stack``    3,153
Instruction cache            ``ifu_icache``          2,708
Fill                         ``ifu_fill``            2,535
Control                      ``ifu_ahb_regs``        1,368
Load-return pass-through     ``ifu_load_return``     1,226
Loop buffer                  ``ifu_loop_buffer``     1,071
Header decode and expansion  ``ifu_expand``          467
Direction predictor          ``ifu_bimodal``         244
Reset synchronizers          ``ifu_reset_sync``      28
Port and repair buffers      (top level)             3,318
All logic                                            50,521
Well taps                                            4,859
===========================  ======================  ===========

The clock tree, its balance at global route, the hold repair and the scan
enable buffers add about 2,000 to 3,000 cells after placement.

Two definitions of utilization are in use, and the project's floorplan script
reports both, as in the following table for the 120 x 192 um outline.

==================================  ==========================  ========================
Definition                          Formula                     Value
==================================  ==========================  ========================
Standard cell (this specification)  cells / (core - macros)     6,400 / 13,478 = 47.5%
Sign-off                            (cells + macros) / core     15,962 / 23,040 = 69.3%
==================================  ==========================  ========================

8.2 Macro arrangement
---------------------

The floorplan follows the data flow from the AXI fill on the west to the
dispatch on the east. The sketch below is topological. ``D0`` and ``D1`` are
the data macros of ways 0 and 1, ``T0`` and ``T1`` the tag macros, and ``>``
and ``<`` show the side of each macro that carries its pins.

::

                north: load_return_in (544 pins)
    +--------+---+--------+------+----------------------+----------+
    | D0 hi >| w |< D1 hi | T1 > | BTB0  BTB1  counters | expand   |
    |        | a |        |      | fetch address,       | crossbar |
  W +--------+ y +--------+------+ return stack         | dispatch | E
    | band: AXI, AHB, fill,      | instruction buffer,  | register |
    | load-return registers      | aligner              |          |
    +--------+ s +--------+------+                      |          |
    | D0 lo >| e |< D1 lo | T0 > | loop buffer          |          |
    |        | l |        |      |                      |          |
    +--------+---+--------+------+----------------------+----------+
                south: load_return_out (544 pins)

The four data macros form two columns on the west side. Way 0 stands against
the west edge with its pins facing east, and way 1 faces it across a channel of
about 10 um that holds the way-select multiplexers and the fill write data. Low
halves are in the south and high halves in the north. The band between them
takes the AXI and AHB logic, the fill unit and the load-return register bank.
The tag macros stand east of the way-1 column with their pins facing east,
beside the hit logic. The target buffer, counters and fetch-address logic are
in the north-east, the loop buffer in the south-east, and the instruction
buffer and aligner between them at mid height, where both cache halves and the
loop buffer reach them. Expansion, crossbar and dispatch register take a strip
along the east edge, so the dispatch register sits at the east pins.

Before halos, the west columns are 16.72 + 10 + 16.72 + 8.36 = 51.8 um wide,
and the target-buffer pair and counter file 2 x 16.72 + 8.36 = 41.8 um, which
leaves about 26 um for the east strip and the halos. The band between the data
macros gets 192 - 2 x 84 = 24 um of height, less halos. Regions are sized from
the module areas of the first synthesis, so that no region is more than about
10 points denser than the block, and the aligner and crossbar stay below the
block density.

8.3 Edges and pins
------------------

The interfaces are placed on the edges in the following table. The pitch is
the mean pin spacing along the span.

=====  ====================================  =====  ==========  ==========  ======
Edge   Interfaces                            Pins   Span (um)   Pitch (um)  Layer
=====  ====================================  =====  ==========  ==========  ======
North  ``load_return_in_``                   544    60          0.110       M5
South  ``load_return_out_``                  544    60          0.110       M5
East   dispatch, redirect, resolve,          537    192         0.358       M4
       ``clk``, ``rst_n``
West   AXI4 read, AHB-Lite, scan             301    192         0.638       M4
Total                                        1,926
=====  ====================================  =====  ==========  ==========  ======

The load-return pins take the west 60 um of the north and south edges, over
the cache columns, in bit order from west to east with the input and output of
each bit at the same x. Their pitch is 2.3 tracks of M5 (0.048 um). The bus
runs north to south on M5 and M7 over the cache columns, which the macros leave
free, so it does not cross the aligner.

8.4 Layers, channels and blockages
----------------------------------

Signals use M1 to M7 and route from M2. M8 and M9 carry power only. Macros
sit on the placement grid, flush with the core edge or with room for a tap row,
and have halos. Channels between macros get soft placement blockages, except
the way-select channel, which holds its multiplexers. The aligner and the
crossbar get a lower local density through partial placement blockages.

9. Timing budget
================

The paths in the following table set the clock at SS and are checked at the
first placement. Each budget is the period less the following terms, in this
order:

- the external delay, for a path that starts or ends at a port
- the setup uncertainty of 30 ps
- the setup at the endpoint (55 ps at an SRAM, 30 ps at a flop)
- OCV of 5% of what remains
- 30 ps of clock skew against the mean arrival at the port registers, where an
  SRAM or a port register takes part
- 60 ps of hold padding, at SRAM inputs
- the clock-to-output of the launching flop (80 ps)

The SRAM read of 240 ps and setup of 55 ps include the typical-only derate, and
the flop figures are those of an LVT scan flop at SS. All of these terms are
estimates.

=======================================  ====================================  ===========  ================================
Path                                     Derivation (ps)                       Budget (ps)  Path content
=======================================  ====================================  ===========  ================================
Redirect pins to SRAM address pins       1,111 - 600 - 30 - 55 - 21 - 30 - 60  315          input buffer, select fanout, one
                                                                                            multiplexer and about 150 um of
                                                                                            wire
Target-buffer hit to SRAM address pins   1,111 - 30 - 55 - 51 - 30 - 60        885          240 ps read, tag compare, target
                                                                                            select, the same multiplexer and
                                                                                            wire, about 700 ps
SRAM read to instruction buffer          1,111 - 30 - 30 - 53 - 30             968          240 ps read, tag compare, way
                                                                                            select and pre-decode, about 750
                                                                                            ps
Aligner pointer loop                     1,111 - 30 - 30 - 53 - 80             918          read-position select of two
                                                                                            buffer slots, EP end search over
                                                                                            32 halfwords, the next read
                                                                                            position
Packet register to dispatch register     1,111 - 30 - 30 - 53 - 80             918          header decode, expansion, unit
                                                                                            decode and crossbar
``dispatch_ready`` to holding registers  1,111 - 600 - 30 - 30 - 23 - 30       398          input buffer and fanout to the
                                                                                            dispatch, packet and aligner
                                                                                            registers
``resolve_*`` in                         1,111 - 600 - 30 - 30 - 23 - 30       398          input buffer and wire to the
                                                                                            port registers
Load-return in                           1,111 - 500 - 30 - 30 - 28 - 30       493          about 100 um of wire and buffers
Load-return out                          1,111 - 500 - 30 - 29 - 30 - 80       442          about 100 um of wire and buffers
AXI in                                   1,111 - 555 - 30 - 30 - 25 - 30       441          input buffer and wire to the
                                                                                            port registers
AXI out                                  1,111 - 555 - 30 - 26 - 30 - 80       390          wire and output buffer
Dispatch out                             1,111 - 390 - 30 - 35 - 30 - 80       546          wire and output buffer from the
                                                                                            east strip
AHB in                                   2,500 - 1,000 - 30 - 30 - 72 - 30     1,338        input buffer and wire
AHB out                                  2,500 - 1,000 - 30 - 74 - 30 - 80     1,286        wire and output buffer
=======================================  ====================================  ===========  ================================

The redirect budget of 315 ps is the tightest and sets the position of the
fetch-address logic near the macros that it addresses. A budget of 426 ps that
assumed the SRAM clock pins at the register mean left out the early SRAM clock,
OCV and hold padding, which is why the SRAM clock pins hang on the register
tree (section 5.1). The load-return budgets restate an earlier figure of about
540 ps each side with the port-register skew and, on the output side, the
clock-to-output of the register included. Both are still ample for about
100 um of wire.

The fakeram inputs need about 50 ps of hold padding at FF, which the 60 ps term
covers. SLVT cells can be at most 28% of the cells, and LVT cells are not
restricted.

10. Power and IR drop
=====================

10.1 Power virus
----------------

Power for the grid is judged on the power virus at the slow corner of the
targets (SS). The bench run ``+test=virus`` starts a hardware loop of 16 FPs,
each one EP of eight 32-bit instructions, with the instruction bits
alternating from one FP to the next and L2 answering 2 cycles after each
address. The first iteration is read from L2 and captured. The loop then
replays from the loop buffer for 20,000 cycles, while the core resolves each
EP but the last of the loop as a conditional discontinuity and inverts all
544 load-return bits in each cycle. Sign-off measures the power of this run on the final netlist.

The fill unit idles during a replay (interface specification, section 3.3),
and the cache and the AXI link idle with it. The fill path's activity is
therefore taken from a second run, ``+test=fill``, which is not one of the
sign-off runs. It fetches a straight line of 4,000 FPs that all miss, each
one EP of eight, with the same resolves and load-return toggling and with L2
answering in the cycle after the address. Most bits of ``axi_rdata`` change
in three beats of four, and each line-buffer bit changes at each write. The
link could carry a beat in each cycle, but the fill unit keeps at most two
reads in flight and issues the next one only when fetch misses on the
following FP. A stream therefore reaches at most 0.5 beats a cycle, and the
run reaches it.

A project script (``make virus-fill``) simulates both runs on the final
netlist and computes the power of each instance at SS with the extracted
parasitics. Each instance counts at the greater of its two figures, and the
SRAM power of the following table comes on top. The static drop of each rail
at that power is judged against the limit of section 10.3, and the script
fails when the fill run streams below 0.5 beats a cycle. Each SRAM is
counted at no less than its power at one access a cycle.

======================  =====  ===============  ==========
Macro                   Count  Power each (mW)  Total (mW)
======================  =====  ===============  ==========
``fakeram_256x128``     4      3.0              12.0
``fakeram7_64x256``     1      3.0              3.0
``fakeram_256x64``      2      1.5              3.0
``fakeram7_256x32``     2      1.0              2.0
``fakeregfile_128x64``  1      2.0              2.0
Total                   10                      22.0
======================  =====  ===============  ==========

The counter file reads and writes in each virus cycle, so it is counted at
twice its one-access power of 1.0 mW. With about 6 mW in the load-return
wires, 5 to 10 mW of clock and the logic, the virus was estimated near
3 W/mm2, about 70 mW over the outline, and the grid of section 10.2 is sized
from that estimate.

10.2 Grid and bumps
-------------------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6, and
straps on M7, M8 and M9, denser over the way-select channel, the aligner and
the load-return bank, where the virus peaks. Power comes from bumps on a 50 um
grid over the block, VDD and VSS alternating in a checkerboard. The array is
centred on the die with a VDD bump at the centre. Each bump is a 20 um
square pad, modelled as source points at most 2 um apart on every M9 strap of
its rail inside the pad. For the 120 x 192 um outline the pads are placed as in
the following table (centres, from the south-west corner of the core area).

=====  =====  ================================================================
Rail   Pads   Centres (um)
=====  =====  ================================================================
VDD    5      (60, 96), (10, 46), (110, 46), (10, 146), (110, 146)
VSS    4      (60, 46), (60, 146), (10, 96), (110, 96)
=====  =====  ================================================================

At 1.25 times the rough virus power, about 140 mA flows in each rail, about
28 mA for each VDD pad and 35 mA for each VSS pad (estimates). VSS has the
fewer pads and is the rail to watch.

10.3 Limit
----------

Static IR drop must be at most 3% per rail at 1.25 times the virus power.
Static drop is linear in current, so this is 2.4% at the virus power itself
(15 mV at 0.63 V), the figure that sign-off judges at SS. Hot spots are cleared
with added straps, vias and spread clock buffers, with timing still met, and
the IR maps before and after the fixes are part of the hand-off.

11. Test
========

The design has full scan with eight chains, as in the following table. The
flop counts rest on the estimate of 6,000 scan flops.

======  ============  ================================  ==========================
Chain   Clock         Flops                             Ports
======  ============  ================================  ==========================
0 to 6  ``core_clk``  about 850 each, balanced          ``scan_in[6:0]``,
                                                        ``scan_out[6:0]``
7       ``ahb_clk``   the AHB-side flops                ``scan_in[7]``,
                                                        ``scan_out[7]``
======  ============  ================================  ==========================

No chain changes clock, and no chain ends on the first stage of a
synchronizer, because the scan-out wire would load the node that must settle.
No chain starts or ends in a useful-skew group (section 5.1), since its
first and last registers are port registers and must lie within the port
window of the register mean; the routed ECO moves a register from inside the
chain to that place where the tree stage's order puts one there.
Clock gates take their test enable from ``scan_en``, so all registers are
clocked during shift. Shift runs at 100 MHz, about 8.5 us for a chain of 850
flops. In ``scan_mode`` the synchronized resets follow the pins. A shift
simulation through every chain and a four-state reset simulation, in which no
control output is unknown after reset, are project scripts.

12. Verification
================

The specification and a reference model come before the RTL. The
self-checking testbench is written from this specification and the interface
specification. Its runs are given in the following table. They include the
program-control cases of "A framework for verification of Program Control Unit
of VLIW processors", section III (redirects with the buffer full or empty,
loops that start or end in the middle of a packet, interrupts in delay slots).

========================  ==============================================================
Run                       Covers
========================  ==============================================================
``+test=workload``        sustained workload from the cache with predictor training
                          (section 6)
``+test=loop``            loops of 1, 2, 3 FPs and of 64 packets from a mid-packet
                          start, mid-packet starts and ends, branches in the first
                          iteration, interrupt and resume, bus error during capture
``+test=virus``           power virus (section 10.1)
``+test=redirect``        redirects with the buffer full and empty, two-FP targets
                          during a fill beat with a resolve in the same cycle, stale
                          target-buffer entries, redirects held until ready
``+test=miss``            demand misses, prefetch, bus errors, ``axi_rready`` low
``+test=ahb``             register accesses, wait states, ERROR responses, clear against
                          increment
``+test=stall``           ``dispatch_ready`` patterns, port values held while stalled
``+test=reset``           each reset alone in mid-traffic, an access in the first cycle
                          after each reset, the first redirect after reset
``+test=invalidate``      invalidate during a fill and during a loop replay
``+test=illegal``         illegal EPs and the eighth-instruction rule
``+test=random +seed=1``  random programs, redirects, resolves and stalls against the
                          reference model
``+test=random +seed=2``  as seed 1 with another seed
========================  ==============================================================

The runs print the figures in the following table, which sign-off compares with
the locked goals.

======================  ========================  ====================================  ============
Figure                  Printed by                Measures                              Goal
======================  ========================  ====================================  ============
``cache_ep_per_cycle``  ``+test=workload`` only   EPs accepted per cycle after the      at least 0.9
                                                  warm-up
``loop_ep_per_cycle``   ``+test=loop``            EPs accepted per cycle over the       at least 1.0
                                                  replayed iterations
``redirect_cycles``     every run that redirects  worst cycles from the edge that       at most 5
                                                  takes a redirect to the edge that
                                                  accepts its target EP, on a hit
======================  ========================  ====================================  ============

The testbench cannot override parameters, so the throughput at ``IBUF_DEPTH``
4 to 8 is measured by a project script, which builds the bench once for
each depth and runs the workload and loop runs. Every depth must reach 0.9
EP a cycle from the cache and 1.0 from the loop buffer.
Sign-off runs in modes func and shift. Project scripts also measure
utilization in both definitions, the SLVT share, clock skew and insertion
delay.

No figure in this specification has been measured yet. The figures are the
specification's, and those that rest on the typical-only SRAM views are
estimates.
