..
   ==========================================================================
   design_review.rst
   Review findings on the plan and their fixes
   ==========================================================================

==========================
KARLOVAC-IFU Design Review
==========================

1. Findings
===========

The following table lists the faults that were shown with a failing case in
the review of the plan (R1 to R18) and in a second review against the interface
specification (S1 to S6), with the fix now in the specification and the bench
run or flow step that covers each case. No requirement was eased.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
R1   A loop of four 8-instruction EPs from     serious   A loop head register holds the first    ``+test=loop``
     halfword 8 of an FP touches five FPs an             FP with its pre-decode bits, and the    (mid-packet starts and
     iteration, and a single-port loop buffer            array holds the 64 FPs after it. Every  ends, 64 packets from
     gives one row a cycle, so replay runs at            row then ends at least one EP.          a mid-packet start)
     0.8 EP a cycle. A 64-packet loop from a
     mid-packet start spans 65 FPs and does
     not fit.
R2   The last FP of the first iteration is     serious   The head register serves the wrap, and  ``+test=loop`` (1-, 2-
     written into the loop buffer in the                 the capture of the last FP must not     and 3-FP loops at 1.0
     cycle in which the second iteration                 collide with the first replay read.     EP a cycle)
     reads its first row. A one-FP loop reads
     row 0 at the edge that writes it.
R3   A conditional branch resolves, but the    serious   The prediction state leaves with the    ``+test=workload``,
     resolve port carries no counter, way or             EP and returns on the resolve port.     ``+test=redirect``
     hit, and fetch uses the single read port            Counters are written without a read,    (resolve and redirect
     of each predictor array in every cycle.             and target-buffer writes wait in a      in one cycle)
                                                         queue for a cycle without a fetch
                                                         read.
R4   Eight FP-aligned EPs of eight 32-bit      serious   The target buffer is keyed by the FP    ``+test=workload``,
     instructions are followed by a predicted            that holds the last halfword before     depth script at
     taken branch. The entry is found a cycle            the exit, and a hit in F2 drives the    ``IBUF_DEPTH`` 4 to 8
     late and the sequential FP behind it is             SRAM addresses of the same cycle. The
     discarded, giving 8 EPs in 10 cycles at             sustained workload is defined in the
     any depth.                                          specification.
R5   A redirect to a target EP across FPs n    serious   Fetch reads win every array in the      ``+test=redirect``
     and n+1 meets a fill beat or a                      redirect cycle and the next. Fills      (two-FP target during
     target-buffer write. The write moves the            wait in the line buffer with            a fill beat, with a
     second read by a cycle, giving 6 cycles             ``axi_rready`` low when needed, and     resolve)
     against a limit of 5.                               target-buffer writes wait in their
                                                         queue.
R6   The clearing sweep leaves the counters    minor     The sweep also writes every counter     four-state reset
     unknown, so the first target-buffer hit             row to weakly not-taken.                simulation
     after reset drives an unknown fetch
     address in four-state simulation.
R7   An EP with compact pairs in word 5 of FP  minor     The aligner carries the header fields   ``+test=redirect``,
     k and word 0 of FP k+1 needs the header             of each instruction into the packet     ``+test=random``
     fields of both FPs, but only the rotated            register.
     instructions reached the D stage.
R8   An AHB write completes and ``rst_n``      serious   Each reset is synchronized into both    ``+test=reset``,
     then pulses alone. The acknowledge                  clocks and clears both halves of every  ``+test=ahb``
     clears but the request does not, so the             crossing. Core-clock registers answer
     core repeats the write. After                       ERROR while the core reset, as seen on
     ``ahb_hresetn`` alone the first access              ``ahb_hclk``, is asserted or the core
     sees a stale acknowledge. The AHB side              side has not reported that it is out
     cannot see the core reset and waits                 of reset.
     instead of answering.
R9   ``rst_n`` falls after beat 0 of a fill,   serious   ``rst_n`` is the ARESETn of the AXI     ``+test=reset``
     and L2 is not reset. Beat 1 arrives                 link, and L2 resets its end of the      (bursts outstanding,
     after the sweep and is taken as beat 0              link with it.                           L2 model reset with
     of the first miss, which writes a wrong                                                     ``rst_n``)
     line.
R10  The core holds ``dispatch_ready`` low     serious   The synchronized reset of each domain   ``+test=reset``
     through a core reset, so the clock gate             is ORed into every clock-gate enable    (``dispatch_ready``
     of the dispatch register stays closed               of that domain. A reset lasts at least  low), ``+test=ahb``
     and its synchronous reset does not act.             8 cycles of each running clock.
     The old EP is offered after reset. AHB
     registers gated on writes keep their
     values through ``ahb_hresetn``.
R11  A loop over FPs k to k+3 branches out of  serious   64 row-valid flops are cleared by each  ``+test=loop``
     k+1 in its first iteration, so k+2 is               loop redirect and by an invalidate and  (internal branch,
     not captured. A redirect to k+2 in                  set by a capture without error. A row   interrupt, bus error)
     iteration 7 hits the loop buffer and                not yet valid is fetched from the
     dispatches an empty row. An interrupt in            cache and captured.
     the first iteration or a bus error
     during capture does the same.
R12  At 120 x 192 um the region west of the    serious   Regions are sized from the module       floorplan run with
     tag column holds 44% of the free area               areas of the first synthesis, each      region densities,
     but about 800 um2 of logic, while the               within about 10 points of the block     congestion map at
     east holds about 5,600 um2 in 7,549 um2,            density and the aligner below it. The   placement
     74% dense before routing growth.                    way-select channel narrows to about 10
                                                         um.
R13  With bumps from (25, 25) um the die       serious   The bump array is centred with a VDD    first IR run on the
     keeps two bump columns and four pads a              bump at the centre. The straps on M8    placed design, IR maps
     rail, each feeding 5,760 um2 near 3                 and M9 are sized from the virus power   before and after the
     W/mm2, which exceeds 2.4% when scaled               estimated at the first placement. IR    fixes
     from ASAP7 drops. The power corner                  is judged at SS.
     defaulted to typical.
R14  The 426 ps redirect budget assumed SRAM   serious   SRAM clock pins hang on the register    placed timing of the
     clock pins at the register mean. The                tree within 30 ps of the port           redirect path, skew
     stock tree clocks SRAMs about 150 ps                registers. The budget is 315 ps with    script after the clock
     early, and fakeram inputs need about 50             skew, OCV and hold padding.             tree
     ps of hold padding, which leaves 195 ps
     for a path of about 250 ps.
     Port-register skew over 55 ps also fails
     sign-off.
R15  The load-return budget of 611 ps each     minor     Restated with all terms at about 490    sign-off port timing
     side left out uncertainty, flop timing              ps in and 440 ps out, still ample for   of ``load_return_*``
     and OCV.                                            about 100 um of wire.
R16  Sign-off counts the macros in             minor     The specification defines utilization   floorplan check script
     utilization, so 48% reads as 70% there.             as standard cells over the core less
                                                         the macros, and a project script
                                                         reports both figures.
R17  Soft blockages in all channels between    minor     The way-select channel is exempt.       floorplan check script
     macros would also empty the way-select
     channel.
R18  The counter file reads and writes in      minor     Counted at 2.0 mW, for 22.0 mW of SRAM  ``+test=virus``, IR
     every virus cycle, two accesses, but was            in all.                                 run on the virus
     counted at the one-access 1.0 mW.
S1   An interrupt inside a loop ends it, and   serious   Redirect kind resume carries            ``+test=loop``
     no port lets the core restart the loop              ``redirect_loop_start``, and every EP
     at the interrupted EP with its start,               carries ``dispatch_loop_remaining``
     end and remaining count.                            (interface specification, sections
                                                         2.2, 2.3 and 3.3).
S2   A fill in flight when an invalidate       serious   An invalidate discards outstanding      ``+test=invalidate``
     clears the tags writes its old data                 fill data, clears the tags, target
     afterwards, and loop-buffer copies                  buffer, loop head and rows, empties
     survive the invalidate, so old code runs            the instruction buffer and refetches
     after it.                                           from the oldest EP not accepted
                                                         (interface specification, section
                                                         3.4).
S3   A stale target-buffer entry predicts an   serious   A predicted exit that is not at the     ``+test=redirect``
     exit inside an EP, and the aligner                  end of an EP is dropped, the FPs are    (stale entry case)
     splices the head of one stream and the              refetched sequentially and the entry
     tail of another into one EP.                        is cleared (interface specification,
                                                         section 3.1). An invalidate also
                                                         clears the target buffer.
S4   The core sends its first redirect while   serious   ``dispatch_redirect_ready`` is low      ``+test=reset``,
     the IFU is still in reset or in the                 through reset, the sweep and an         ``+test=redirect``
     clearing sweep, the redirect is lost and            invalidate, and the core holds its
     nothing is ever fetched.                            redirect until it rises. The IFU
                                                         fetches nothing before the first
                                                         redirect (interface specification,
                                                         sections 2.2 and 2.3).
S5   An AHB access whose address phase falls   serious   The address phase is captured in flops  ``+test=reset``
     in the first cycle after ``ahb_hresetn``            without reset, ``ahb_hreadyout`` is
     rises meets a slave still in its                    held low, and the access completes
     synchronized reset and is lost.                     after the internal reset ends
                                                         (interface specification, section
                                                         4.1).
S6   A chain of instructions whose parallel    serious   An EP ends at its eighth instruction,   ``+test=illegal``
     bits are all set has no end, so the                 and an EP whose eighth instruction has
     aligner finds no EP end.                            its parallel bit set is illegal
                                                         (interface specification, section
                                                         1.4).
===  ========================================  ========  ======================================  ======================

2. Review of run r12
====================

The routed run r12 of the frozen RTL, after its ECO, was reviewed against its
sign-off reports. The faults in the following table were shown on that
database, each with the path or pin that fails. Each row gives the fix and
the run or test that shows it.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
P1   Setup misses by 59.7 ps at SS between     serious   The FPs stay in a ring of slots read    run r13, placement and
     the instruction buffer's head registers             through a one-hot position that the     sign-off path classes
     (``head_a[66]`` to ``head_b[9]``), a                pop only rotates, and the start bits
     loop of about 1,100 ps of logic through             outside the stream are cleared at the
     the end search and the pop, which drives            write. The aligner's loop no longer
     the data selects of both 410-bit heads.             reaches the FP data.
P2   Six of eleven SRAM clock pins arrive 30   serious   One definition of arrival, midway       clock report on the
     to 45 ps before the register mean at SS             between early and late, against the     r13 database, ECO
     on the routed tree, and two scripts                 mean of the port budgets. The SRAM      report
     measure the offsets against different               pins are set at global route to 10 ps
     means (-25 and -45 ps).                             after the mean, and checked again on
                                                         the extraction.
P3   Register skew of 102 ps at SS (315 to     serious   The clock is routed on M4 to M7 and     clock report on the
     417 ps): the leaves of the tree, not                estimated on M4 and M5; at global       r13 database, skew by
     the gated groups, differ by up to 62 ps             route early leaves get delay buffers    clock gate
     within one group.                                   and late ones move a buffer up.
P4   The tree stage's arrivals, on placement   serious   Clock decisions are taken at global     r13 global route
     parasitics, missed the routed ones by 30            route, whose setup matched the routed   balance report
     to 70 ps. Half of the clock wire lay on             figure within 1 ps in r12; the ECO
     M2 and M3.                                          only confirms.
P5   Signal slew over 320 ps at 31, 12 and     minor     Slew repaired with a 20% margin from    r13 sign-off,
     40 pins at SS, TT and FF: load-return               placement on, scan enable leaf nets     electrical check
     register inputs, the scan enable of the             over 24 pins split at global route,
     ring registers and a target-buffer gate.            slew repaired on the extraction in the
                                                         ECO.
P6   Three clock pins of one ring-slot leaf    minor     At global route a leaf whose slowest    r13 sign-off, clock
     reach 103.3 ps at TT against 60 ps.                 clock pin is over 50 ps at SS is split  slew
                                                         between two drivers.
P7   The design places 57,380 cells against    minor     The estimate is corrected to about      specification, section
     the 48,000 estimate.                                57,400 with a breakdown by unit; it is  8.1
                                                         an estimate, not a limit.
P8   Mutants 20, 25, 30 and 102 survive, and   minor     Rules for cache replacement, fetch      test plan, section 5;
     four cases were listed as gaps.                     after a bus-error FP and bus-error EP   ``+test=miss``,
                                                         fields; checks in the miss and loop     ``+test=loop``
                                                         runs. 20 and 25 are equivalent at the
                                                         ports.
===  ========================================  ========  ======================================  ======================

3. Review of run r13
====================

The sign-off reports of run r13 after its ECO, and the trials of the ECO on
its routed database, showed the faults in the following table. Each row
gives the fix and the run or check that shows it.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
Q1   Setup misses by 34.5 ps at SS, every one  serious   Useful-skew groups for the packet       run r14, sign-off
     at a clock gate enable from the redirect            register (40 ps), the loop head         slack; clock report,
     port or the end search: the enable is               register (60 ps) and the fill           useful-skew items
     checked at the gate's clock pin, which              addresses (20 ps), set by the routed
     the tree reaches 75 to 180 ps before the            ECO ahead of each gate's clock pin and
     registers behind the gate.                          listed in the specification, section
                                                         5.1; delays on early capture leaves;
                                                         setup repair with buffering. 18.8 ps
                                                         at six endpoints stay open, with the
                                                         RTL change named in the pending list.
Q2   Hold misses by 4.8 ps at FF on ring-slot  serious   Hold margin of 10 ps in the ECO, and    run r14, sign-off
     scan hops, which the ECO's hold repair              hold repair again on the extraction of  slack
     had met at +3.0 ps in its own session,              its routes.
     where its new cells had no extracted
     parasitics.
Q3   Two pins over the slew limit behind a     minor     The ECO bars the flow's dont-use        run r14, sign-off
     weak hold cell (HB1xp67) that the ECO's             cells, and repairs slew again on the    electrical
     slew repair used as a repeater.                     extraction of its routes.
Q4   In a trial ECO on r13 every port path     serious   The ECO reads the constraints and the   ECO report of r14
     lost 31 ps: the port budgets count from             parasitics again after its clock
     the register nearest the mean arrival,              changes, which chooses the register
     chosen when the constraints were read,              afresh, as sign-off does.
     and the ECO's own leaf delays had moved
     that register.
Q5   A trial with 40 ps on the fill line       minor     The fill groups take one delay cell     run r14, sign-off
     addresses put those port registers 57.2             (20 ps).                                clocks
     ps after the register mean, beyond the
     sign-off window of 55.5 ps (19
     registers).
Q6   The specification held port registers to  minor     The specification states the sign-off   specification, section
     30 ps of the register mean, which r13               window of 5% of the period (55.5 ps)    5.1; sign-off clocks
     missed at one load-return output                    and the tree's aim of 30 ps.
     register (35.8 ps).
Q7   The tree stage's scan restitch hands      serious   The ECO returned them (r13, r14).       run r16, record
     functional loads of the old chain ends              Commit d88e0f3 fixes the restitch:      section 3 (walk on
     to the new ones together with the                   only the scan output's own buffers,     placement);
     buffers to ``scan_out``.                            whose nets feed nothing else, move.     sign-off equiv and
                                                                                                 gatesim of r16
===  ========================================  ========  ======================================  ======================

4. Review of run r14
====================

The sign-off reports of run r14 showed the faults in the following table.
Each row gives the fix and the run or check that shows it.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
S1   Setup misses by 18.8 and 12.8 ps at SS    serious   RTL (commit d292b71, with this path as  run r15, sign-off
     from ``redirect_valid`` to the fill                 the report reason): the addresses load  slack
     unit's read and line address gate                   on an allocation without the cancel,
     enables: the cancel enters each enable,             the read address whenever no read
     which is checked at the gate's clock                waits, and an entry loaded in a
     pin, and the fill groups' useful skew is            cancelled cycle is marked empty. The
     bounded by the port window of those port            fill useful-skew groups are removed.
     registers.
S2   Setup miss by 6.6 ps at SS from           serious   RTL (d292b71): the buffer's write       run r15, sign-off
     ``redirect_valid`` to the instruction               valids leave the flush out, and the     slack
     buffer count: the flush reached the                 count takes the clear as its last
     count through the write valids and the              select.
     change picks.
S3   The allocation without the cancel         minor     The ``miss`` run makes that case in     sign-off mutants:
     could rename a line whose demand was                four rounds (test plan, section 5).     mutant 3 of the draw
     cancelled when a demand hits the other                                                      of d292b71 is caught
     entry; no run made the case.
S4   The ECO's chain-end restore walks the     serious   Commit d88e0f3 removes the restore,     equivalence and gate-
     scan-out path through buffers that the              whose cause, the restitch, is fixed     level simulation at
     repair after the tree put on the new                (Q7).                                   sign-off of run r16
     last register's own net, and moves five                                                     (6 and 24 items)
     of its functional loads to the old last
     register: in run r15, 601 registers
     differ from the synthesized netlist,
     and the long new route is the worst
     setup path (-26.5 ps).
===  ========================================  ========  ======================================  ======================

5. Review of run r16
====================

The sign-off reports of run r16 and the ECO's own reports showed the faults
in the following table. Each row gives the fix and the run or check that
shows it, or says that it stays open.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
T1   Setup misses by 8.4 ps at SS at three     serious   The stage on the extraction of the      run r17, ECO report
     endpoints, which the clock ECO had met              clock ECO's routes repairs setup by     and sign-off slack
     at +10.2 ps in its own session. That                threshold swap (commit 361392d): LVT
     session times the nets it changes with              cells on paths below 10 ps take their
     old parasitics; the stage on the                    SLVT twins, which have the same
     extraction of its routes, which sees the            footprint and pins, so no wire
     true figure, repaired only slew, hold.              changes.
T2   The balance at global route put two       minor     Open: the balance should keep the       README, open work
     delay cells on a leaf that launches the             launch leaves of setup-critical
     read position loop, so its capture clock            register paths early. It needs the
     arrives 39 ps before its launch clock.              tree stage and every later one again.
     Skew cannot help the loop, whose                    Run r17 meets the paths by threshold
     registers launch and capture it both.               swap, with the skew left as it is.
===  ========================================  ========  ======================================  ======================

6. Review of run r18
====================

The clean rebuild of release 1.0 (run r18), the experiments of run r19
and the first passes of run r20 showed the faults in the following table.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
R1   ``make signoff`` from a clean checkout    serious   Found (run r19): the tree stage's       ``make renumber-test``;
     does not rebuild the committed views:               setup repair gives the same DEF in      run r20 (two builds:
     the rebuilt database's detailed routing             seven runs but three different id       renumbered databases
     departs from r17's, with the same                   assignments of its cells and nets;      equal to the byte);
     global-routing DEF. Its verdict is                  global routing repeats the ids it is    a whole clean rebuild
     SIGNOFF FAIL on ``rebuilt``.                        given, and detailed routing follows     not yet run
                                                         them at 1 and 12 threads. Fix: the
                                                         balanced tree database is written as
                                                         DEF and read into a new database,
                                                         whose ids follow the DEF alone, with
                                                         what DEF does not carry put back and
                                                         checked (``flow/renumber.tcl``,
                                                         commits 3557040 and c101110).
R2   The threshold swap's report did not say   minor     The report's last line gives the        not yet run in a full
     why the swap stopped with paths still               reason: no path below the margin, no    pass
     below the margin (r18: +8.5 ps, no LVT              LVT cell left on those paths, or the
     cell left on them).                                 round limit (commit b2e8b37).
R3   The first renumbered pass (run r20)       serious   Commit c101110 puts back the routing    run r20, section 3;
     routed signals on M8, M9 and Pad and                layers, the layers' resistance and      ``make renumber-test``
     stalled at 986 violations there: the                capacitance, the SRAM clock pins'       (a side file without
     block's routing layers live in the                  signal type, the locked states and the  the routing layers
     database, not in DEF, and the                       wildcard mark, and its signature now    fails)
     renumbered copy had none. The                       holds the technology, the library and
     signature compared only what the                    every getter of a sample of objects.
     script knew to copy.
===  ========================================  ========  ======================================  ======================

7. Review at the ports
======================

Directed cases at the ports of the IFU, on the RTL of d292b71 at
``IBUF_DEPTH`` 8 and 4, showed the faults U1 to U6 in the following table,
and a reading of the virus run showed U7. Each RTL fix has a bench case that
fails on d292b71 with its own message and passes on the fixed RTL (test
plan). Run r21 lays out the fixed RTL.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
U1   An end at halfword 14 of a header FP,     serious   The buffer stores an exit after         ``+test=loop``,
     given as halfword 0 of the next FP in a             halfword 15 of a header FP as one       ``+test=redirect``
     resolve or a loop end, is compared                  after halfword 13. A loop end at
     literally: the entry is dropped as                  halfword 0 of an FP also matches
     stale, the loop never wraps and STATUS              halfword 14 of the FP before it while
     keeps the loop active.                              that FP's header is not known to be
                                                         absent.
U2   An FP entered at halfword 14 of a         serious   A predicted exit in an FP with no       ``+test=redirect``
     header FP passes on a predicted exit at             instruction on the stream is a wrong
     halfword 15, so the next EP is skipped              prediction: the FP is refetched from
     after a return to such a call.                      its entry point and the entry cleared.
U3   After an accepted bus-error EP, an        serious   Accepting a bus-error EP leaves         ``+test=invalidate``
     invalidate refetches from that EP's                 nothing for an invalidate to refetch.
     meaningless ``dispatch_next_pc``.
U4   The loop head's copy carries the          minor     The head counter is a register of its   ``+test=loop``
     direction counter of its capture, and               own that takes every counter write to
     the resolves then write the trained                 the head FP's index.
     counter down again.
U5   ``LOOP_COUNT`` misses the EP accepted at  minor     The count is loaded by every accepted   ``+test=ahb``
     the edge of a redirect and reads one                EP, also at a redirect's edge.
     iteration too many.
U6   ``axi_arvalid`` is high at the first two  minor     ``axi_arvalid`` is also gated by the    ``+test=reset`` (every
     edges with ``rst_n`` low, while the                 ``rst_n`` pin, a path bounded by the    run checks it from the
     reset synchronizer catches up.                      reset constraint.                       first edge)
U7   The virus run has no streaming fill:      minor     ``+test=fill`` streams 0.5 beats a      ``make virus-fill``
     the fill unit idles during loop-buffer              cycle, the fill unit's most with two
     replay, so the fill path's switching is             reads in flight, and each instance
     missing from the power and IR workload.             counts at the greater of its power in
                                                         the two runs (specification, section
                                                         10.1).
===  ========================================  ========  ======================================  ======================

8. Review of run r21
====================

The sign-off run of run r21 and the project's scripts on its database
showed the first three faults in the following table. Run r22, a new ECO
on r21's routed database, mended V2 and V3 and narrowed V1, and its
sign-off showed V4 and V5. Open faults are rows of the sign-off's pending
list.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
V1   Setup misses at SS into the cache SRAM    serious   The ECO sets each SRAM clock pin by     sign-off ``slack``
     addresses: the ECO set the SRAM clock               the setup slack on its two sides
     pins to the register mean before its                after its leaf balance, and again on
     leaf balance, which then raised the                 its extraction (specification,
     mean, so they ended 8 to 24 ps early,               section 5.1). Run r23 meets setup at
     and the path from the counter file's                SS with this step.
     read data missed by 45.5 ps.
V2   Four scan chain registers in the loop     serious   Mended: the ECO gives a chain that      sign-off ``clocks``
     head's useful-skew group (two chain                 starts or ends in a useful-skew group
     ends, two chain starts) lie up to                   a register from inside it within 25 ps
     150.5 ps from the register mean, against            of the mean (specification, section
     55.5 ps for port registers.                         11).
V3   The views check finds the ``rst_n``       minor     Mended: the hand-off SDC bounds each    ``make views-check``
     setup slack of the views 427.5 ps over              output that the reset bound reaches,
     the block's at SS, on the new path from             less the clock arrival that its output
     ``rst_n`` to ``axi_arvalid`` (U6).                  delay holds (integration notes,
                                                         section 10).
V4   Setup misses at SS from                   serious   Mended at the RTL (372c199): a fill     sign-off ``slack``
     ``redirect_valid`` into the cache's                 write sets its replacement bit a cycle
     replacement bits (-24.8 ps, 80 endpoints            late, through a bypass for the next
     in all, TNS 0.666 ns in run r22).                   write, so ``redirect_valid`` ends at
                                                         one flop there (run r23).
V5   Hold misses by 1.4 ps at FF on a scan     minor     Mended by the ECO's hold stage on the   sign-off ``slack``
     hop between two replacement bits (run               extraction of the last routes (X1
     r22).                                               below); that hop no longer misses in
                                                         run r23.
===  ========================================  ========  ======================================  ======================

9. Second review at the ports
=============================

Directed cases at the ports of the IFU, on the RTL of d02f63c at
``IBUF_DEPTH`` 8 and 4, showed the faults W1 to W4 in the following table.
Each fix has a bench case that fails on d02f63c with its own message and
passes on the fixed RTL of 2df536d (test plan). Run r23 lays out that RTL.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
W1   In the first pass of a loop whose end is  serious   The F2 decision is formed for both     ``+test=loop``
     halfword 0 of an FP, an exit at halfword            header forms of the FP, and its own
     13 or 14 of a plain last FP loses to the            header, read from its data in F2 or
     wrap, and in the final iteration it ends            from the fill reply, picks one
     the loop at that FP. The fix of U1 took             (specification, sections 2.2 and 2.4).
     the header case until the last FP had
     been delivered once.
W2   The loop head's copy carries predictor    serious   F2 takes a counter write that landed    ``+test=loop``
     state older than the arrays: the counter            at its read edge or lands in F2, a
     saved at an L2 miss overwrites a newer              waiting FP takes every write to its
     write at the capture, and an entry                  counter, and an entry written for the
     written for the head FP after the                   head FP after its lookup stops the
     capture is neither shown nor predicted              head copy from pairing.
     while the copy pairs.
W3   At ``IBUF_DEPTH`` 4 every wrap of a loop  serious   F1 also reads when the buffer will be  ``+test=loop`` at depths
     of EPs that span two FPs costs a cycle              exactly full after F2's writes, and an  4 to 8 (``make depth``)
     (0.903 EP a cycle for 8 EPs over 9 FPs):            F2 that finds it full writes nothing
     the wrap writes two FPs, and the read of            and reads its own FP again
     row 0 waited for three free slots.                  (specification, section 2.5).
W4   An FP entered at halfword 14 of a         serious   A stream that enters a header FP at     ``+test=redirect``
     header FP still takes an exit at                    halfword 14 or 15 takes no target-
     halfword 15 (the next-FP form of an end             buffer exit in it, so U2's refetch is
     at word 6), so after a return to a call             no longer reached from this case.
     resolved in both forms the FP is
     refetched and the entry cleared.
===  ========================================  ========  ======================================  ======================

10. Review of run r23
=====================

The sign-off run of the first ECO of run r23 (r23a) showed the first two
faults in the following table. A third ECO stage mended both, and the
sign-off of that stage (r23b) showed X3.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
X1   Hold misses by 4.3 ps at FF at four       serious   A third ECO stage repairs hold alone    sign-off ``slack``
     inputs of the way-1 cache tag SRAM. The             on the extraction of the second
     stage on the extraction had delayed its             stage's routes (``make eco-hold``).
     clock by two cells and repaired hold in
     the same session, where the new nets
     had no parasitics (+5.0 ps there).
X2   Clock slew of 63.3 ps at TT (at most      minor     The hold stage moves registers over 55  sign-off ``clocks``
     60 ps) at one register that the tree                ps of clock slew at SS to a copy of
     left 53 um from its leaf buffer                     their leaf's driver at their centre,
     (``u_fill/g_line[0].upper[62]``).                   fed from the driver's own inputs.
X3   Port skew of 59.5 ps at SS (at most 55.5  serious   The hold stage's copy of the leaf's     sign-off ``clocks``
     ps) at two of the registers of X2, which            driver keeps the registers at the
     a buffer behind their leaf had made                 leaf's arrival. On r23's database the
     about 35 ps later; the project's register           copies put the four registers at 374.6
     skew read 86.9 ps at SS (at most 60 ps).            and 379.4 ps against 381 ps for their
                                                         leaf neighbours (unrouted trial). Run
                                                         r24 had no register over the limit,
                                                         and its port skew passed at 30.6 ps.
===  ========================================  ========  ======================================  ======================

11. Third review at the ports
=============================

Directed cases at the ports of the IFU, on the RTL of 7ca92b1 at
``IBUF_DEPTH`` 8 and 4, showed the faults Y1 and Y2 in the following table.
Each fix has a bench case that fails on the RTL of b94e768 (that of
7ca92b1) with its own message and passes on the fixed RTL of 27d545d (test
plan).

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
Y1   A conditional EP resolved not taken at    serious   The target buffer forms its outcome     ``+test=redirect``,
     its FP's read edge, in F2 or while its              for both directions, and the counter    and the Conditional
     FP waits on L2 is offered with counter 1            that the FP carries picks one next to   direction check in
     but taken to its target: the counter                the header pick. A waiting FP saves     every run
     was forwarded, the direction came from              both directions and takes the
     the array's word, and a waiting FP kept             direction from its counter at the
     the exit decided at the miss.                       reply (specification, section 2.2).
Y2   An entry for an EP ahead of the loop      serious   Only an entry whose EP's last           ``+test=loop`` at
     start in the loop's first FP, written               halfword lies at or after the loop      ``IBUF_DEPTH`` 8 and 4
     after the head's capture, stops the head            start stops the pairing, as in the
     copy's pairing, so every later wrap                 head's own lookup (specification,
     loses a cycle (0.923 EP a cycle at                  section 2.4).
     depth 8 for 8 EPs over 9 FPs).
===  ========================================  ========  ======================================  ======================

12. Review of run r24
=====================

Run r24 lays out the RTL of 27d545d. Its ECO showed the faults in the
following table. Z3 is open and a row of the sign-off's pending list.

===  ========================================  ========  ======================================  ======================
ID   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ======================
Z1   The gate of the loop start and end        serious   The extracted stage copies the late     sign-off ``slack``
     registers misses its enable check by                enable logic of a gate that misses the
     36.3 ps: its enable logic lies 116 um               setup margin beside the gate, up to
     from the gate and the redirect port, and            seven cells, each outside signal
     its registers have no launch slack for a            through a buffer of its own at its
     useful-skew delay.                                  driver (``flow/enable_copies.tcl``).
Z2   The extracted stage's router stops on a   serious   A stage that stops on DRT-1231 runs     ``make eco``
     pin without an access point (DRT-1231,              again, at most three times, with the
     the scan enable pin of a line buffer                nets of the named pins unrouted.
     register), on a net the ECO did not
     touch.
Z3   Setup misses by 12.3 ps at SS at 10       serious   Open. The clock ECO's leaf balance      sign-off ``slack``
     endpoints behind the redirect port.                 delayed 535 leaves (r23: 8), and the
                                                         routes of its 2,551 hold cells cost
                                                         the setup that the extraction lost.
===  ========================================  ========  ======================================  ======================
