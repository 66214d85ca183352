..
   ==========================================================================
   test_plan.rst
   Runs of the top-level testbench and what they cover
   ==========================================================================

=========================
KARLOVAC-IFU Test Plan
=========================

1. Testbench
============

The testbench ``ifu_tb`` (``tb/ifu_tb.sv``) places the IFU once as ``dut``
with its default parameters and surrounds it with models of its neighbours.
It is written from the interface specification alone. Each run is chosen by
``+test=NAME`` (and ``+seed=N`` for the random runs) and takes the core clock
period from ``+period_ns``. The AHB clock runs at 2.5 ns with an odd phase
offset. Inputs are driven at the falling edge of their clock and outputs are
sampled 50 ps before the rising edge.

The bench contains the following parts.

=================  ===========================================================
Part               Function
=================  ===========================================================
Program builder    Lays out random EPs of one to eight instructions (mean 3.95)
                   into FPs with and without headers, at any halfword, and
                   attaches branch sites, loops and handlers to them
Reference model    ``model/ifu_model.sv``: decodes the EP at an address from
                   the program image (slots after expansion, slot valid,
                   illegal, bus error, end and next address) and steps the
                   hardware loop state
L2 model           AXI4 read slave over the image with a latency, ``arready``
                   and ``rvalid`` back-pressure and SLVERR on marked FPs,
                   reset by ``rst_n``
AHB master         Pipelined AHB-Lite master with ``ahb_hready`` taken from
                   ``ahb_hreadyout``
Core model         Accepts EPs, follows the true program flow, redirects after
                   a resolution delay of two to four cycles, resolves every
                   discontinuity with the prediction state of its EP, and
                   saves and resumes loops around interrupts and nested loops
=================  ===========================================================

The L2 model takes a snapshot of the FP when the read address is accepted,
so that a change of L2 content leaves the data in flight unchanged. Every
program is generated inside the bench from the run's seed and laid out before
reset, and no input file is read. Code is changed later only in the
invalidate cases, each time followed by an invalidate.

The platform's fake SRAM models OR the write data into the old contents. A
simulation of the bench must use models that overwrite, as sign-off does,
because otherwise an invalidate cannot clear a tag and old code is
dispatched after it.

2. Checks
=========

The following checks are applied in every run. A failed check prints
``BENCH FAIL`` with the cycle, the address and the expected and seen values.

=====================================  ========================================
Check                                  Rule
=====================================  ========================================
EP contents                            Address, slot valid, instruction of each
                                       slot, illegal and bus error of every
                                       accepted EP equal the model's, on the
                                       correct and on the wrong path
EP order                               Every accepted EP is at the previous
                                       one's ``dispatch_next_pc``, or at the
                                       target of the redirect taken since
Prediction flag                        ``dispatch_pred_taken`` is set exactly
                                       when ``dispatch_next_pc`` is not the EP
                                       end
Target-buffer hit                      ``dispatch_pred_hit`` is set only at an
                                       EP end that a taken resolve has named
                                       since reset and since the last
                                       invalidate (less 64 cycles for the
                                       write queue), and every EP predicted
                                       taken outside a loop has it set
Target-buffer way                      ``dispatch_pred_way`` of an EP with
                                       ``dispatch_pred_hit`` stays the way in
                                       which its entry was last seen, unless a
                                       taken resolve into the same set came
                                       since (from 64 cycles before that
                                       sighting, for the write queue)
Directed entries                       Where a case names an EP end, the EP
                                       has no hit, or a hit in the named way
                                       that predicts the named next address
Return stack                           While armed, a return whose EP hits in
                                       the target buffer and whose call is
                                       among the entries that the stack still
                                       holds is predicted to that call's end
Direction counter                      ``dispatch_pred_counter`` is a value
                                       that the counter of the FP holding the
                                       EP's last halfword held since the last
                                       redirect or invalidate, with the
                                       counters modelled from the resolves and
                                       set to 1 by the sweep
Conditional direction                  An EP with ``dispatch_pred_hit`` at an
                                       end where every taken resolve so far
                                       was conditional, to a target other
                                       than that end, has
                                       ``dispatch_pred_taken`` set exactly
                                       when bit 1 of
                                       ``dispatch_pred_counter`` is set. EPs
                                       at a loop wrap and wrong-path EPs in
                                       a loop are not checked.
Loop state                             On the correct path, loop active and
                                       remaining count equal the model's, and
                                       an EP ending at the loop end with
                                       iterations to go has the loop start as
                                       next address
Dispatch hold                          Every dispatch output holds while
                                       ``dispatch_valid`` is high and
                                       ``dispatch_ready`` low, unless a
                                       redirect is taken or an invalidate
                                       withdraws the EP
Bus error                              No EP is offered after a bus-error EP
                                       until the next redirect, and a
                                       bus-error EP is not predicted taken
Fetch stop                             While armed, with prefetch disabled,
                                       no AXI read is accepted after an FP
                                       with an error returns and before the
                                       next redirect, where the read of that
                                       FP was asked for since the last
                                       redirect or invalidate
Cache replacement                      In each replacement pass, an FP of the
                                       region is read from L2 exactly when the
                                       replacement rule says that it is not
                                       in the cache
Reset                                  No EP and no
                                       ``dispatch_redirect_ready`` in reset
                                       (from the first edge with ``rst_n`` low
                                       in scan mode), ``axi_arvalid`` low at
                                       every edge with ``rst_n`` low, no EP
                                       before the first redirect, and
                                       ``dispatch_redirect_ready`` low for 256
                                       cycles after ``rst_n`` rises
AXI master                             ``arlen`` 1, ``arsize`` 4, INCR, ID 0,
                                       32-byte aligned, ``arcache`` 0010,
                                       ``arprot`` 100, address held until
                                       ``arready``, at most two reads
                                       outstanding, and no read of an FP
                                       whose own read is outstanding, unless
                                       an invalidate dropped that read
AHB slave                              ERROR in two cycles, data and response
                                       of every access
Load return                            Output equals the input of the cycle
                                       before, through every reset
Unknown values                         No X on dispatch, AXI and AHB control
                                       outputs out of reset
=====================================  ========================================

The literal end of an EP that stops at word 6 of a header FP is halfword 14,
while the next EP starts at halfword 0 of the following FP. The bench and the
reference model take both as the same address wherever they compare
addresses, the loop end included.

The replacement passes of the ``miss`` run go over three regions A, B and C
in the order A, B, A, C, A, A, B, A, with prefetch disabled and the core
stalled before each pass, so that every fill has been written when the pass
starts. By the replacement rule (interface specification, section 3.5), A
hits in the third and sixth passes, and every other pass reads each of its
FPs from L2. Set 0 holds the spin EP and the FPs with errors that stop
fetch on the wrong path past each region, so it is not checked.

The return stack has eight entries and every predicted call pushes, so a push
onto a full stack loses the oldest entry and the eight most recent calls are
kept. The model counts the entries that still match the open calls, and only
those returns are checked. A return beyond them is a hint that the
specification leaves free. The check is armed only in the nested-call case of
the ``redirect`` run, because elsewhere the core model can present a redirect
ahead of the resolve of an older call.

3. Runs
=======

The runs and the cases that each contains are listed below. Review findings
are named by their ID in the design review. The cases of the test plan in "A
framework for verification of Program Control Unit of VLIW processors"
(section III) are named by their subsection.

====================  =========================================  ==================
Run                   Cases                                      Covers
====================  =========================================  ==================
``workload``          Sustained workload of section 10 of the    R3, R4, R7, III.A
                      plan: a taken discontinuity every 8 to 16
                      EPs, calls and returns, biased branches,
                      compact FPs and EPs over two FPs, half
                      the functions in the cache sets of main;
                      measures the cache rate after two passes,
                      in which every EP without a branch and
                      every branch with a fixed outcome alone
                      in its FP, counter and target-buffer set
                      must be predicted exactly
``loop``              1-, 2- and 3-FP loops, mid-packet starts   R1, R2, R11, S1,
                      and ends, loops of one and two whole FPs   III.B
                      with code after them in the next FP, a
                      loop whose last EP is alone in word 0 of
                      its FP, 64 full EPs from halfword 8 (65
                      FPs), a loop longer than the buffer with
                      code after it, branches in the first and
                      last FP of a loop, a jump two EPs before
                      the loop end in the same FP, all
                      predicted exactly once settled (and no
                      prediction in the replayed loops), a
                      branch over one FP for six iterations
                      then a resume into it, an interrupt in
                      iteration 1, an AXI error during capture,
                      an interrupt in iteration 4 to a handler
                      with its own loop then a resume, nested
                      loop requests, a one-FP loop whose FP
                      is first read by the loop's own miss,
                      so that its head comes from the fill
                      reply, a loop ending at word 6 of a
                      header FP with its end in either form,
                      the head FP's counter over 16 iterations,
                      loops of 8, 32 and 64 EPs that each span
                      two FPs, a jump out of the loop from
                      halfword 14 of its plain last FP (count
                      4, count 1 and a resume), entries
                      written for the first and third FP of a
                      loop after its first iteration, the head
                      FP's counter written at the edge of a
                      loop redirect and of a resume while the
                      head FP is read from L2, loops of 8 and
                      32 EPs from halfword 8 behind a lead EP
                      whose jump entry, with its exit at the
                      loop start, is written in iteration 2
``virus``             20,000 cycles of a 16-FP loop of full EPs  R18
                      whose instruction bits alternate, a
                      resolve in every cycle, fills at the
                      shortest latency, every load-return bit
                      toggling
``redirect``          Boot redirect held until ready, an         R3, R5, S3, S4,
                      interrupt in each of the six cycles after  III.A, III.C
                      a redirect, redirects with the buffer
                      full and empty, a two-FP target as a fill
                      beat arrives with a resolve in the same
                      cycle, a stale target-buffer entry inside
                      a full EP after a code change, a jump to
                      its own fall-through, entries written in
                      a named way (both ways of one set, then
                      cleared by an invalidate), a predicted
                      exit after the first instruction of an
                      FP, calls nested sixteen deep with the
                      committed stack copied back at the
                      deepest call, interrupts under stalls,
                      a jump and a call that end at word 6 of
                      a header FP, calls that end there
                      resolved with their end in either form
                      and in both, each with its return, a
                      conditional entry of counter 2 whose EP
                      is resolved not taken at edges -1 and 0
                      of a redirect to it and at edges 4 and 8
                      while its FP waits on L2
``miss``              Misses with 5 to 60 cycles of latency and  R9, III.C
                      back-pressure, three FPs in one cache
                      set, SLVERR in beat 0 and beat 1,
                      bus-error EPs and their retry, cache
                      disabled, fetch stop at a bus-error FP
                      with prefetch disabled (core redirect
                      80 cycles after the EP), a line whose
                      demand was cancelled beside the next
                      line in flight (four rounds), eight
                      replacement passes over three regions
                      of 255 FPs that share cache sets 1 to
                      255
``ahb``               Reset values, ERROR on unmapped addresses  R8
                      and sizes, read-only writes, every
                      ``CTRL`` value, prediction and loop
                      buffer disabled, counters against the
                      bench's counts (with a miss under
                      ``dispatch_ready`` low), ``LOOP_COUNT``
                      and ``STATUS`` mid-loop, at most 2 FPs in
                      ``PERF_HIT`` over 14 replayed iterations,
                      crossings under traffic, ``LOOP_COUNT``
                      after a redirect at an accept, ERROR
                      during a core reset
``stall``             ``dispatch_ready`` low for random          R10, III.C
                      stretches and for 200 cycles, a core
                      reset with ``dispatch_ready`` low on an
                      offered EP
``reset``             ``rst_n`` alone with a burst half          R8, R9, S4, S5
                      delivered, ``ahb_hresetn`` alone under
                      traffic, an AHB access in the first cycle
                      after each reset, a completed write not
                      repeated after a core reset, resets of
                      the minimum length, a write still
                      crossing when ``rst_n`` falls, ``rst_n``
                      in scan mode, ``rst_n`` with a read
                      waiting for ``axi_arready``
``invalidate``        Invalidate under traffic, with             S2
                      ``dispatch_ready`` low on an offered EP
                      whose code changes, during a loop replay,
                      with a fill in flight whose L2 copy
                      changes, after code that ran before is
                      changed, and after an accepted bus-error
                      EP
``illegal``           Duplicate slots, EPs of eight with the     S6
                      last parallel bit set, sixteen chained
                      words
``random`` (seed 1    Mixed programs, stalls, interrupts,        R7, III.A, III.B
and 2)                loops, misses, SLVERR, invalidates and
                      register reads
====================  =========================================  ==================

The cases in the following table are named here with the run and the check
that cover them.

=======================================  ==============  =========================================
Case                                     Run             Check
=======================================  ==============  =========================================
Invalidate while ``dispatch_ready`` is   ``invalidate``  Dispatch hold until the invalidate
low on an offered EP                                     withdraws the EP, then EP order and EP
                                                         contents: the EP offered after it is the
                                                         one due, with the changed code
``dispatch_pred_way``                    ``redirect``    Directed entries (both ways of one set,
                                                         each in its named way) and, in every
                                                         run, Target-buffer way
Calls nested deeper than the eight       ``redirect``    Return stack, over calls nested sixteen
entries of the return stack                              deep, with the eight most recent calls
                                                         kept
One-FP loop whose only FP comes from a   ``loop``        EP contents, Loop state, the replay rate
fill reply                                               of 1.0 EP a cycle, and that the FP was
                                                         read from L2 by the loop and never
                                                         before it
Loop end at word 6 of a header FP,       ``loop``        Every iteration but the last wraps at
given as halfword 14 and as halfword 0                   the last EP (loop active, remaining
of the next FP, count 2 and count 4                      count, next address at the loop start),
with a target-buffer entry at the last                   also over the entry, and ``STATUS`` bit
EP                                                       2 reads 0 with the core stalled after
                                                         the final iteration
Conditional EP in the first FP of a      ``loop``        Its ``dispatch_pred_counter`` never
loop of four full FPs, count 16,                         falls below an earlier reading and
resolved taken to its own end in every                   reaches 3
iteration, ``dispatch_ready`` at 50%
Jump that ends at word 6 of a header     ``redirect``    On the next redirect to it: hit, taken,
FP, resolved with either form of its                     next address at the target, accepted 4
end                                                      cycles after the redirect
Call that ends at word 6 of a header     ``redirect``    The call and the return are predicted,
FP, entries at both forms of its end,                    and the EP after the return is the one
a return to it                                           at halfword 0 of the next FP
Invalidate 30 cycles after an accepted   ``invalidate``  No AXI read and no EP offered in the
bus-error EP, L2 answering without an                    300 cycles after the invalidate, before
error by then                                            the core redirects
Plain redirect at the edge that accepts  ``ahb``         ``LOOP_COUNT`` reads 8, the remaining
the first EP of the fourth of twelve                     count of that EP, with the core stalled
iterations                                               after the redirect
``rst_n`` falling between two edges      ``reset``       Reset, with ``axi_arvalid`` low from
while a demand read waits for                            the first edge with ``rst_n`` low
``axi_arready``
Jump at word 6 of a loop's plain last    ``loop``        In every iteration the jump hits and is
FP to code outside the loop that jumps                   predicted taken to its target, and the
back to the last EP at word 7, trained                   EPs from the target to the last EP carry
after a plain redirect, then a loop of                   loop active and the remaining count of
count 4, a loop of count 1 and a resume                  the jump
that replaces another loop
EPs in the first and third FP of a loop  ``loop``        Each EP hits, and from its first hit on
of five full FPs, count 30, each                         it hits in every iteration, in the same
resolved once at its first acceptance                    way
as a taken jump to its own end,
``dispatch_ready`` at 50%
First EP of a loop of four full FPs,     ``loop``        From iteration 2 on the EP carries the
count 12, with its FP read from L2                       written counter, its own counter moved
after an invalidate (latency 12) and a                   one step towards taken
taken conditional resolve of it at the
edge of a loop redirect, then of a
resume, ``dispatch_ready`` at 60%
Loops of 8, 32 and 64 EPs of eight       ``loop``        Replay rate of 1.0 EP a cycle over
32-bit instructions from halfword 8 of                   iterations 2 to 8, at every
plain FPs, so that each EP spans two                     ``IBUF_DEPTH`` from 4 to 8 (section 4)
FPs, count 8
Calls that end at word 6 of a header     ``redirect``    On the next redirect the call and its
FP, resolved with ``resolve_hit`` clear                  return are predicted, and the EP after
with the end as halfword 14, as                          the return is accepted no later than
halfword 0 of the next FP, and in both                   with the end as halfword 14
forms in consecutive cycles, the return
resolved as often as the call
Conditional EP inside one plain FP       ``redirect``    The EP is offered with
with counter 2 and an entry to the next                  ``dispatch_pred_counter`` 1, not taken,
FP, resolved not taken with the state                    with its end as next address, and
it came with at edge -1 and at edge 0                    Conditional direction holds
of a plain redirect to it, and at edges
4 and 8 with ``CTRL`` 0xE and L2
answering 12 cycles after each address,
each after a fresh write of the counter
and the entry
Loops of 8 and 32 EPs of eight 32-bit    ``loop``        Replay rate of 1.0 EP a cycle over
instructions from halfword 8 of plain                    iterations 4 to 12, at ``IBUF_DEPTH``
FPs in the cache, count 12, behind a                     8 and 4
lead EP of four in words 0 to 3 of the
first FP, which is resolved as a taken
jump with ``resolve_hit`` clear after
the first iteration, then 30 cycles
with ``dispatch_ready`` low
=======================================  ==============  =========================================

The last seven cases were added for faults found at the ports of the RTL of
commit 347b1ec. Each fails there with its own message, at instruction buffer
depths 4 and 8, and passes on the RTL with the repairs. The messages are
given in the following table.

==============  ===================================================================
Run             First message of the case on the RTL of 347b1ec (depth 8)
==============  ===================================================================
``loop``        loop end 0000c26e given as 0000c270: last EP in iteration 1 has
                loop_active 0 remaining 0 next 0000c26e, expected 1 1 0000c257
``loop``        loop end 0000c26e given as 0000c270: STATUS reads 00000005 with
                the core stalled after the final iteration, expected bit 2 clear
``loop``        loop head FP 0000c29: the conditional EP at 0000c290 resolved
                taken 16 times carried counters 1 1 1 1 1 1 1 2 2 2 2 1 3 1 2 2,
                expected a rise to 3 that never falls
``redirect``    jump at 00002a27 resolved with its end 00002a2e given as
                00002a30: pred_hit 0 taken 0 next 00002a2e, accepted 8 cycles
                after the redirect, expected a hit to 00001009 in 4
``redirect``    return at 00002a58 to the call's end 00002a3e: the next EP is at
                00002a54, expected 00002a40
``invalidate``  invalidate after the accepted bus-error EP at 00001c40: 47 AXI
                reads and 286 cycles with an EP offered before the next
                redirect, expected none
``ahb``         LOOP_COUNT reads 9 after the EP at 0000b544 with 8 iterations to
                go was accepted at the edge of a plain redirect, expected 8
``reset``       core reset with a read waiting for axi_arready: axi_arvalid high
                at 2 edges with rst_n low
==============  ===================================================================

The head FP's counter shows the fault only when the loop buffer writes the
head copy together with the last FP of an iteration, which needs two free
instruction buffer entries at the wrap. A loop of four full FPs leaves them
free often enough at 50% ``dispatch_ready``. With two EPs in each FP, the
same case passed on the RTL of 347b1ec at depth 8.

The last five cases were added for faults found at the ports of the RTL of
commit d02f63c. Each fails there with its own message and passes on the RTL
of commit 7ca92b1. The loops whose EPs span two FPs lose their rate only at
``IBUF_DEPTH`` 4, which the depth script of section 4 builds, and the other
cases fail at depths 4 and 8. The messages are given in the following table.

==================  ===============================================================
Run                 First message of the case on the RTL of d02f63c
==================  ===============================================================
``loop``            loop 0000c640 to 0000c670, kind 1, count 4: the jump at
                    0000c66c ending at 0000c66e, halfword 14 of the last FP, in
                    iteration 1 has pred_hit 1 taken 0 next 0000c66e, expected a
                    taken jump to 0000c690, as a jump entry always predicts taken
``loop``            loop 0000c640 to 0000c670, kind 1, count 1: the EP at
                    0000c690 after the exit at 0000c66c in iteration 1 has
                    loop_active 0 remaining 0, expected 1 0, as a loop stays
                    active until its count is used up
``loop``            loop FP 0000c6b: the EP at 0000c6b0, resolved once as a taken
                    jump, shows the hit way ----0000----000-0-0--00--0-00- over 30
                    iterations ('-' no hit), expected a hit in one way in every
                    iteration once its entry is written
``loop``            loop head FP 0000c73 read from L2: after a loop redirect with a
                    resolve writing 2 at its edge, the EP at 0000c730 carried
                    counters 1 1 1 1 1 2 1 2 2 1 1 2 in iterations 1 to 12,
                    expected 2 from iteration 2 on, as the write lands in the
                    cycle after the resolve
``loop`` (depth 4)  loop 8 EPs over 9 FPs replays at 0.903 EP a cycle over
                    iterations 2 to 8, expected 1.000 from the loop buffer
``redirect``        call at 00002ab7 resolved with its end in both forms: the EP at
                    00002ac0 came 7 cycles after the return to 00002abe, against 2
                    with the end as halfword 14, so an exit at the point of entry
                    was taken
==================  ===============================================================

With count 1 the Loop state check reports each EP from the jump's target to
the last EP before the case does. The resume after another loop fails as the
loop of count 4 does. The loops of 32 and 64 EPs replay at 0.974 and 0.987 EP
a cycle at depth 4, against 1.000 at depth 8. The resume with a resolve at its
edge fails as the loop redirect does, with counters 2 2 2 2 2 2 2 2 3 2 3 3
where 3 is due.

The EP after the return comes 2 cycles after it when the call was resolved
as halfword 14, because the return enters the header FP at halfword 14, and 1
cycle with the next FP form alone, whose predicted call pushes halfword 0 of
the next FP. Both RTLs give these two figures. With both forms the return
again enters at halfword 14, where the entry of the next FP form names an
exit at the point of entry, and the RTL of 7ca92b1 gives 2 cycles there.
Each EP of the hit case is resolved only once, so that its entry stays in the
way in which it was first written.

These cases are laid out from a saved random state, which is restored after
them, so that the programs and draws of the cases before them in the same
run are unchanged.

The last two cases were added for faults found at the ports of the RTL of
commit b94e768. Each fails there with its own message at ``IBUF_DEPTH`` 8
and 4, and the other ten runs pass. On the RTL of commit 27d545d all twelve
runs pass at both depths. The first messages at depth 8 on the RTL of
b94e768 are given in the following table.

============  =====================================================================
Run           First message of the case on the RTL of b94e768 (depth 8)
============  =====================================================================
``redirect``  EP at 00002b14: conditional entry at its end 00002b18 with
              pred_counter 1, but pred_taken 1 next 00002b20, expected taken
              exactly when the counter's upper bit is set
``redirect``  conditional EP at 00002b14 with counter 2 and an entry to 00002b20,
              resolved not taken at edge -1 of a plain redirect to it: offered at
              00002b14 with pred_counter 1 taken 1 next 00002b20, expected counter
              1, not taken, next 00002b18
``loop``      loop 8 EPs over 9 FPs from 0000c7a8: with the jump at 0000c7a0,
              whose exit is the loop start, resolved taken in iteration 2, the loop
              replays at 0.923 EP a cycle over iterations 4 to 12, expected 1.000,
              as an exit at the point of entry is never taken
============  =====================================================================

The resolves at edges 0, 4 and 8 give the same pair of messages with the
same values. The replay rates over iterations 4 to 12 are given in the
following table.

=====  =============  ==============  =============  ==============
Depth  8 EPs b94e768  32 EPs b94e768  8 EPs 27d545d  32 EPs 27d545d
=====  =============  ==============  =============  ==============
8      0.923          0.980           1.000          1.000
4      0.900          0.973           1.000          1.000
=====  =============  ==============  =============  ==============

With the same entry written before the loop redirect, both loops replay at
1.000 on the RTL of b94e768 at both depths, so only a write after the head's
capture costs the cycle. The Conditional direction check is applied 6 to 133
times in a random run, and it did not fail in seeds 1 to 26 on the RTL of
b94e768 or of 27d545d, so on b94e768 only the directed case shows the fault.
Both cases are laid out from a saved random state, as above.

4. Figures
==========

Each run prints its figures as ``FIGURE name value``, with the limits of the
specification given in the following table.

=======================  ===================================================  =========
Figure                   Measurement                                          Limit
=======================  ===================================================  =========
``cache_ep_per_cycle``   Correct-path EPs accepted over 4,000 cycles after    >= 0.9
                         two passes of the workload, ``dispatch_ready``
                         high, with no L2 read in that window
``loop_ep_per_cycle``    Worst over the fourteen replayed loops of the
                         ``loop`` run, correct-path EPs from the first EP of  >= 1.0
                         iteration 2 (4 for the loops behind a lead EP) to
                         the last EP over the cycles between
``redirect_cycles``      Worst latency from the edge that takes a redirect    <= 5
                         to the edge that accepts its target, over redirects
                         to a cache or loop-buffer hit with
                         ``dispatch_ready`` high
=======================  ===================================================  =========

Wrong-path EPs are not counted in the rates. A run also fails when its own
measurement misses a limit: the workload rate, any replayed loop below one EP
a cycle, or any redirect to a hit that takes longer than four cycles (five
when the target EP spans two FPs). The bench cannot see the tags,
so a target counts as a hit when L2 returned its FPs at least 32 cycles
before the redirect and was not asked for them again until the target EP
was accepted. The wait covers a fill that is held in the line buffer while
fetch reads win the arrays. Each run also prints, as a note, the worst
latency to a target whose FPs arrived within those 32 cycles.

The testbench cannot override parameters, so ``scripts/ibuf_depth.sh``
builds it on a copy of the RTL for each ``IBUF_DEPTH`` from 4 to 8 and runs
``workload`` and ``loop`` there. A depth passes when both runs end in
``BENCH PASS`` with ``cache_ep_per_cycle`` at least 0.9 and
``loop_ep_per_cycle`` at least 1.0. The script gave the figures in the
following table.

=====  =============  ============  =======  =============  ============  =======
Depth  Cache d02f63c  Loop d02f63c  Verdict  Cache 27d545d  Loop 27d545d  Verdict
=====  =============  ============  =======  =============  ============  =======
4      0.997          0.903         fail     0.997          1.000         pass
5      0.997          1.000         fail     0.997          1.000         pass
6      0.997          1.000         fail     0.997          1.000         pass
7      0.997          1.000         fail     0.997          1.000         pass
8      0.997          1.000         fail     0.997          1.000         pass
=====  =============  ============  =======  =============  ============  =======

On the RTL of d02f63c the ``loop`` run ends in ``BENCH FAIL`` at every depth
by the cases of section 3, and at depth 4 its figure also misses the limit.
Every depth passes on the RTL of 27d545d with the bench of this plan.

5. Mutants
==========

Sign-off draws 30 mutants over the whole RTL and 20 more in the control
logic, and a mutant is caught when a run fails or hangs. The bars are 26 of 30
and 14 of 20. The draw comes from the text of each expression, so it moves
only where the RTL changes. The scores of the draws before and after the
checks of sections 2 and 3 for the mutants below are given in the following
table. The RTL of the fetch-address unit changed between the two draws (the
loop's last halfword, found without a subtraction), which replaced one
mutant of the draw over all modules.

====================  ===================  ===================
Draw                  Before               After
====================  ===================  ===================
All modules (30)      26 caught (86.7%)    27 caught (90.0%)
Control logic (20)    14 caught (70.0%)    19 caught (95.0%)
====================  ===================  ===================

Each mutant that survived a draw is listed in the following table with its
number in that draw and its outcome now.

======  ================================  =====================================
Number  Module and change                 Outcome
======  ================================  =====================================
20      ``ifu_bimodal``: counter read     Equivalent at the ports.
        enable stuck at 1                 ``dispatch_pred_counter`` is the
                                          counter of the FP that holds the
                                          EP's last halfword as read with
                                          that FP's fetch, and an update is a
                                          write without a read (specification
                                          section 2.2). A read in a cycle
                                          without a fetch reaches no port and
                                          costs only power.
25      ``ifu_aligner``: start after      Caught by the ``loop`` run. The entry
        halfword 0 stuck at 1             of an EP that ends at the first
                                          instruction of its FP is kept a
                                          cycle longer, so the loop whose last
                                          EP is alone in word 0 replays at
                                          0.913 EP a cycle.
28      ``ifu_icache``: replacement bit   Caught by the Cache replacement
        of set 40 written 0 on a hit      check of the ``miss`` run, as mutant
                                          30 below.
31      ``ifu_fetch_addr``: bit 11 of     Not caught. Only a loop that spans
        the loop span stuck at 0 (draw    2,048 to 2,112 FPs changes, whose
        after)                            first FPs are then replayed from the
                                          loop buffer instead of the cache.
                                          The EPs are the same, and only
                                          ``PERF_LOOP`` and ``PERF_HIT`` show
                                          it. Such a check must first settle
                                          whether the head register of a loop
                                          too long for the buffer may serve
                                          its wraps.
32      ``ifu_reset_sync`` (core reset):  Caught by the ``reset`` run with
        scan-mode path gives the pin      ``rst_n`` in scan mode, in which the
        uninverted                        IFU stays in reset with ``rst_n``
                                          high and the stream stops.
92      ``ifu_btb``: way-1 write enable   Caught by the ``redirect`` run. The
        takes the redirect instead of     entry written in way 1 is not found.
        its inverse
96      ``ifu_reset_sync`` (core reset):  Caught by the ``reset`` run. The
        scan-mode path stuck at 0         dispatch outputs stay up with
                                          ``rst_n`` low in scan mode.
101     ``ifu_fill``: line address of     Caught by the ``workload`` run. The
        one line-buffer entry never       demand misses the next-line prefetch
        loaded                            in that entry and reads the FP again
                                          while the prefetch is outstanding.
103     ``ifu_fetch_addr``: fetch goes    Caught by the Fetch stop check of
        on after a bus-error FP           the ``miss`` run, as mutant 102
                                          below.
104     ``ifu_reset_sync`` (core reset    Caught by the ``reset`` run. The
        into ``ahb_hclk``): first stage   write still crossing when ``rst_n``
        stuck at 0                        falls is carried out after the
                                          reset, and ``CTRL`` reads 5.
105     ``ifu_return_stack``: compare of  Caught by the ``redirect`` run.
        the committed count with 8 stuck  Sixteen committed pushes wrap the
        at 0                              count to 0, and the innermost return
                                          is predicted from the target buffer
                                          instead of the stack.
======  ================================  =====================================

The scan-mode paths of the reset synchronizers are not covered by the scan
shift simulation, which holds ``rst_n`` and ``ahb_hresetn`` high and checks
only the chains. They are covered by the ``reset`` run alone.

The number of each mutant is its place in the draw that it survived. The
draw before is that of the RTL before the change to the fetch-address unit,
and mutant 31 belongs to the draw after it.

The instruction buffer's heads and the aligner's end search were changed
after that (the head registers no longer exchange data, and the end is
matched against each entry's exit at one AND-OR). The draw of the changed
RTL was made by the sign-off command's ``mutants`` check, with the bench
unchanged: 27 of 30 caught over all modules and 19 of 20 in control logic,
99.4% of lines and 99.0% of branches covered. Its survivors:

======  ================================  =====================================
Number  Module and change                 Outcome
======  ================================  =====================================
20      ``ifu_bimodal``: counter read     Equivalent at the ports, as mutant
        enable stuck at 1                 20 above.
25      ``ifu_aligner``: the test of      Equivalent at the ports, as argued
        exit halfword 0 when no EP end    below.
        is found stuck at 0
30      ``ifu_icache``: replacement bit   Caught by the Cache replacement
        of set 40 written 0 on a hit      check of the ``miss`` run. The hit
                                          on A in the third pass leaves the
                                          bit on the way of B when A sits in
                                          way 1, so C replaces B and A is not
                                          read again in the fifth pass. When
                                          A sits in way 0, the hit in the
                                          sixth pass does the same and the
                                          eighth pass shows it.
102     ``ifu_fetch_addr``: fetch goes    Caught by the Fetch stop check of
        on after a bus-error FP           the ``miss`` run. The FP after the
                                          failing one is read from L2 five
                                          cycles after the error returns.
======  ================================  =====================================

Mutant 25 cannot change a port. The term decides the taken prediction of an
EP for which the search finds no EP end in the two oldest FPs. An EP spans
at most two FPs (specification section 1.1), so this happens only for a
bus-error EP. Such an EP could be predicted taken only from a predicted exit
in one of those two FPs. An FP with a bus error is written into the
instruction buffer without one, and an exit in the FP before it would end
the EP in that FP. The term therefore only meets EPs without a predicted
exit, which are not predicted taken with or without it, and a bus-error EP
is never predicted taken (interface specification, section 2.3). The Bus
error check holds every run to that rule.

The RTL changed again after that (the instruction buffer became a ring of
slots that keeps only the start bits inside the stream). Its draw, made with
the checks above by ``signoff run signoff/ifu.toml -j 4 --only
lock,design,bench,coverage,mutants,goals``, is given in the following table.
The replacement change of set 40 is mutant 31 of this draw and the fetch
change is mutant 102, and the ``miss`` run catches both.

====================  ===================================================
Draw                  Result
====================  ===================================================
All modules (30)      28 caught (93.3%), survivors 20 and 25 as above
Control logic (20)    20 caught (100%), mutant 98 proved equivalent
Coverage              99.4% of lines (810 of 815), 98.9% of branches (355
                      of 359)
====================  ===================================================

Each check added for these mutants and for the one-FP loop of the ``loop``
run was seen to fail once on the bad input in the following table. Each
mutation was applied to a scratch copy of the RTL, or of the testbench for
the last row, and the named run was repeated there.

=======================  ====================================  ========  ==========================================
Check                    Bad input                             Run       First failure
=======================  ====================================  ========  ==========================================
Cache replacement        replacement bit of set 40 written 0   ``miss``  FP 00001028 of region 0 (set 40) not read
                         on a hit (mutant 30)                            from L2, expected a miss
Fetch stop               bus error no longer stops the next    ``miss``  AXI read of FP 00000bbd after the
                         fetch (mutant 102)                              bus-error FP 00000bbc returned
Bus error, not           every bus-error EP predicted taken    ``miss``  bus-error EP at 00004781 predicted taken
predicted taken          in the aligner                                  to 00004784 (``loop`` also fails)
FP of the fill-reply     the loop's FP fetched once before     ``loop``  the FP of the fill-reply loop was read
loop not read before     the loop starts                                 before its loop
=======================  ====================================  ========  ==========================================

A mutation that takes the loop head only from a cache read, never from a
fill reply, passes the ``loop`` run at 1.0 EP a cycle. The head is not yet
valid in the cycle that decides the first wrap of such a loop, so that wrap
fetches the loop's FP again, and L2 is read twice for it with or without the
mutation. With the mutation the head is taken from a later cache read and
the replay still runs at 1.0 EP a cycle, so the capture from a fill reply is
not seen at the ports.

The fill unit and the instruction buffer changed after that (commit d292b71:
the fill's line and read addresses load on an allocation without the cancel,
and the buffer count takes the flush as its last select; specification,
section 3). The draw of that RTL, by ``signoff run signoff/ifu.toml -j 3
--only lock,design,bench,coverage,mutants``, is given in the following
table before and after the check below.

====================  ===================================  ===================================
Draw                  Bench of d292b71                     Bench with the cancelled-line check
====================  ===================================  ===================================
All modules (30)      27 caught (90.0%), survivors 3, 20   28 caught (93.3%), survivors 20 and
                      and 25                               25 as above
Control logic (20)    passed (figure not kept)             20 caught (100%), one proved
                                                           equivalent
Coverage              passed (figure not kept)             99.4% of lines (812 of 817), 98.9%
                                                           of branches (359 of 363)
====================  ===================================  ===================================

Mutant 3 of this draw holds the match of line-buffer entry 1 at 0 in the
allocation without the cancel (``rtl/ifu_fill.sv``, ``alloc_try``). A demand
that hits entry 1 then also renames entry 0 to its own FP, and entry 0 keeps
the data of the line it held. That is seen only when entry 0 holds a full
line that no demand waits for (its demand was cancelled) and the same FP is
demanded again before entry 0 is allocated anew. The ``miss`` run now makes
that case in four rounds with cache, loop and prefetch off: it fetches X,
redirects to X+1, which is read into the other entry, redirects to X+1
again just after X's line has arrived, and once more after X+1 was
delivered.

Each mutation below was applied to a scratch copy of the RTL of d292b71,
and the whole bench was run there.

=======================  ====================================  ==========  ==========================================
Check                    Bad input                             Run         First failure
=======================  ====================================  ==========  ==========================================
Cancelled line (new)     match of entry 1 held at 0 in the     ``miss``    EP at 00004124: slot_valid 03, expected af
                         allocation without the cancel
                         (mutant 3)
Cancelled line empty     an entry loaded in a cancelled cycle  ``random``  EP at 0000199c: slot_valid 11, expected 19
(existing checks)        not marked empty                      (seed 1)
=======================  ====================================  ==========  ==========================================

The draw of the RTL of 27d545d (the repairs of the design review, sections
9 and 11), made with the bench of this plan by ``signoff run
signoff/ifu.toml -j 4 --only lock,design,bench,coverage,mutants``, is given
in the following table. The four branches left uncovered are the stale
flag of the control registers, the aligner's end of an EP in the second
buffered FP, the full count of the instruction buffer, and the event slot
of a realign that is not a target-buffer realign, which the random draws
of this bench do not reach.

====================  ===================================================
Draw                  Result
====================  ===================================================
All modules (30)      28 caught (93.3%), survivors 20 (the counter read
                      enable, as mutant 20 above) and 26 (the aligner's
                      test of exit halfword 0, as mutant 25 above)
Control logic (20)    20 caught (100%), one proved equivalent
Coverage              99.4% of lines (886 of 891), 99.0% of branches (403
                      of 407)
====================  ===================================================
