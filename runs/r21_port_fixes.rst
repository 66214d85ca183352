..
   ==========================================================================
   r21_port_fixes.rst
   New layout of the RTL with the six port fixes
   ==========================================================================

==================================================
Run r21: New Layout of the RTL with the Port Fixes
==================================================

1. Why
======

Directed cases at the ports found six faults in the RTL of d292b71 (design
review, section 7, U1 to U6). The RTL was mended in commits aef92ef to
d02f63c, each with a bench case that fails on d292b71 and passes on the
mended RTL, so the design was laid out again from synthesis, once. The virus
gained the fill path's activity in the same run (design review, U7), judged
by ``make virus-fill`` on the new layout.

The flow is that of r20 (commit c101110) with one repair and two settings
found in this run, each below: the renumbering marks every supply pin
special (9bc6dd5), and the ECO's useful-skew groups were set from this run's
global-route paths (eccf4a8, 2d0d5e7).

2. Commands and times
=====================

On the machine of r20, with ``build/`` empty at the start, at 12 threads:
``make eco FLOW_WORK=build/flow ECO_WORK=build/flow_eco FLOW_CORES=12``,
then ``make views``, the views committed, and the whole sign-off run and the
project's scripts as ``make signoff`` runs them, by hand on the committed
views.

==================  ==========  ==========================================
Stage               Minutes     Note
==================  ==========  ==========================================
synthesis           2.2
floorplan           0.8
placement           7.5
tree                25.4        ends at -94.2 ps setup
balance, renumber   about 8     first pass stopped at the DEF check
global route        13.8        -103.2 ps, no overflow
detailed route      46.4        0 violations after 7 passes, 24.5 GB
final               2.0
ECO, first pass     about 28    stopped after its hold repair (below)
ECO, second pass    about 40    clock ECO, 0 violations after routing
ECO on extraction   about 27    threshold swap, 0 violations
views               3.7
sign-off            about 23    at 12 jobs
==================  ==========  ==========================================

3. Placement and the tree
=========================

At placement, on ideal clocks, the redirect, target-buffer and aligner
classes gained 10 to 56 ps on r20, the SRAM read into the buffer lost 19 ps,
and the worst endpoint read -1.7 ps (``runs/excerpts/r21_grt_paths.txt``).
The RTL adds no logic level to the aligner loop: the exit form is folded
where the packet is written into the buffer.

==============================  ==========  ==========
Class (slack at SS, ps)         r20         r21
==============================  ==========  ==========
redirect to SRAM                +8.6        +29.8
target-buffer loop              +25.6       +35.9
SRAM read to buffer             +108.9      +90.2
aligner loop                    +72.2       +128.7
any                             +1.1        -1.7
==============================  ==========  ==========

The tree stage ended at -94.2 ps with 12.1 ns of endpoint TNS, against
-31.9 ps and 1.09 ns in r20. The worst endpoint is the loop head gate
enable from ``redirect_valid`` in both. In r21 the gate's clock pin is 222
ps before the register mean (196 ps in r20), and its enable path carries one
more buffer after the head capture gate, which now also drives the select of
the head counter register (U4). A later form of that fix keeps ``redirect_valid`` off the head
counter's load. It was written after this run had started and was not laid
out, so the RTL of this run is the earlier form.

The first balance pass stopped at the renumbering's DEF check: one
placement buffer's supply pins lacked the special mark, so the written DEF
also listed them under NETS, and the database read back from it did not.
The check caught it. The renumbering now marks every supply pin special
before it writes the DEF (9bc6dd5; the second pass marked 2), and the
second pass went through.

4. Global routing
=================

The balance put 687 delay buffers on early leaves and left a register
spread of 66.0 ps (r20: 54.8). Global routing had no overflow (772,499 um).
The repair on global routes ended at -103.2 ps with 12.3 ns of endpoint TNS
(r20: -55.2 ps, 0.54 ns):

==============================  ==========  ==========
Class (slack at SS, ps)         r20         r21
==============================  ==========  ==========
redirect to SRAM                +45.7       +1.3
target-buffer loop              +46.3       -13.0
SRAM read to buffer             +64.7       +39.4
aligner loop                    +27.0       +18.3
packet to dispatch register     +159.3      +125.3
dispatch_ready fan-out          +24.6       -32.3
input ports                     -31.7       -103.2
any                             -55.2       -103.2
==============================  ==========  ==========

Of 681 endpoints below 0 ps, 656 are registers captured from ports or
gates (cache replacement bits, the predicted return stack, the buffer read
position, the loop row flags), most between -10 and -30 ps, and three are
gate enables: the loop head gate (-103.2 ps), the packet gate (-37.1 ps) and
the dispatch gate (-32.3 ps). Every path from the head register had +215.4
ps and every path from the packet register +125.3 ps, so the ECO's
useful-skew groups were raised from 60 to 100 ps (head) and from 40 to 60
ps (packet) before the ECO ran (eccf4a8).

5. The ECO
==========

The first ECO pass read -113.4 ps on the routed extraction. After its
clock changes (524 leaves delayed with 571 cells, the two groups) it read
-49.3 ps, and after the setup repair -49.2 ps at the loop head gate enable,
with 0.19 ns of TNS over 65 endpoints. The group's five cells had moved the
gate's slack by 64 ps, not 100: the leaf balance raises the register mean,
and the port input delays, which are taken at that mean, with it. Most of
that path's cells are SLVT already, so the threshold swap could not have
closed it. The pass was stopped, the head group raised to 160 ps (2d0d5e7,
with +215.4 ps on every path from the head register at global route), and
the ECO run again.

The second pass, with 160 ps on the head group, read -48.8 ps after its
clock changes and -3.8 ps after its setup repair (108 cells resized), in its
own session. Its hold repair stopped at the buffer limit (2,471 buffers,
RSZ-0060) with -68.8 ps left at scan inputs of the head group, which the
stage on the extraction then met (135 buffers, +5.0 ps). That stage read
-55.4 ps on the extraction of the clock ECO's routes, swapped 212 cells to
SLVT in six rounds and stopped at the round limit with -46.8 ps. Routing
ended at 0 violations in both stages.

The worst path on that extraction runs from ``u_fetch_addr/loop_start[17]``
to a tag SRAM address (excerpt ``runs/excerpts/r21_signoff.txt``). Its
capture clock at the tag SRAM is 67 ps before its launch clock. The clock
report on the final database puts every SRAM clock pin 8 to 24 ps early of
the register mean at SS (worst -24.0 ps, tag of way 0), where the ECO had
set them within 3 ps of their target of +10 ps. The ECO measures and moves
the SRAM clock sources first and balances the register leaves after, so the
524 delayed leaves raised the mean after the SRAM pins were placed on it.
The fix is to align the SRAM pins after the leaf balance; it was not run.

6. Sign-off
===========

On the views of this run (committed in d242abe), ``signoff run
signoff/ifu.toml -j 12 -D flow=build/flow_eco`` gave SIGNOFF FAIL, 27
checks pass (not applicable: frozen, antenna, levels, faults). The
failures, now rows of ``signoff/pending``:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``slack`` setup, ``func``, SS       -45.5 ps at 13 of 17,803 endpoints, TNS
                                    0.186 ns (TT +59.0 ps, FF +104.5 ps)
``clocks`` port skew                4 of 2,221 port registers over 55.5 ps,
                                    worst 150.5 ps at SS (scan chain ends in
                                    the loop head group)
``record``                          setup and excepted endpoints differ from
                                    r20a's recorded figures
==================================  ===========================================

Hold met at +4.9 ps (FF), IR at 2.18% (VDD) and 2.20% (VSS), power 78.6
mW. Bench 12 of 12, mutants 28 of 30 and 20 of 20, coverage 99.4% and
98.9%, gate-level simulation 24 of 24, equivalence 6 of 6, routing, DRC
and LVS passed.

The project's scripts on the same database: the clock report passed
(register skew 53.9 ps at SS outside the groups, SRAM pins within 30 ps,
SLVT 16.7% of 59,511 cells, utilization 52.7%), the scan shift passed (8
chains, 8,305 flops), the four-state reset passed and the depths gave 0.997
at 4 to 8. The views check failed on the setup slack of ``rst_n`` (views
+427.5 ps over the block's at SS, +249.3 ps at FF): the new path from
``rst_n`` to ``axi_arvalid`` is not modelled by the view as the block's
constraints time it.

7. Virus with the fill path
===========================

``make virus-fill VIRUS_FILL_SIGNOFF=build/signoff/ifu`` on the final
database (6.4 minutes at 3 jobs) passed. The fill run streamed 5,000 beats
in 10,000 cycles (0.5 a cycle, the fill unit's most with two reads in
flight). The own virus run gave 78.02 mW, 0.7% below the sign-off's 78.59
mW, and the same worst drops as the sign-off (2.18% VDD, 2.20% VSS).

==========================  ==========  ==========  ==========
Workload                    Power (mW)  VDD drop    VSS drop
==========================  ==========  ==========  ==========
virus run alone             78.02       2.18%       2.20%
virus with the fill path    80.27       2.20%       2.22%
==========================  ==========  ==========  ==========

The worst points stay at the bimodal counter macro in the north east,
and the west edge's worst point rises from 11.45 to 11.87 mV. No strap was
added.

8. Not done or not met
======================

- Setup at SS (-45.5 ps), port skew of the head group's scan chain ends
  and the views check, above, are open. The SRAM alignment after the leaf
  balance and the chain ends outside the head group were not tried.
- The later form of the head counter's load (section 3) was not laid out.
- ``make ir-compare`` was not run on this run's tree database.
- No clean rebuild of this run was made.
