..
   ==========================================================================
   r22_eco_repairs.rst
   New ECO on the routed database of r21
   ==========================================================================

=============================================
Run r22: New ECO on the Routed Database of r21
=============================================

1. Why
======

The sign-off run of r21 failed on setup at SS (-45.5 ps, into the cache SRAM
addresses), on the port skew of four scan chain registers in the loop head's
useful-skew group (150.5 ps against 55.5 ps), and the project's views check
failed on the path from ``rst_n`` to ``axi_arvalid`` (design review,
section 8, V1 to V3). All three causes lie after routing: the ECO's SRAM
clock alignment, the ECO's useful-skew delays at the chains' ports, and the
hand-off SDC. So this run is a new ECO on the routed database of r21 (RTL of
d02f63c), with its placement, tree and routing unchanged.

2. Changes
==========

- Hand-off SDC (22f0fa8): a reset bound that ignores clock latency also
  ends at the outputs that the reset ports reach, where the output delay
  holds the reference register's clock arrival. Each such output gets a
  bound of its own, less that arrival. On r21's own database the views
  check then passed (it missed by +427.5 ps at SS and +249.3 ps at FF).
- Chains (e034aa1): the clock ECO gives a chain whose first or last
  register lies in a useful-skew group a register from inside the chain,
  within 25 ps of the mean, and writes the order after the ECO to
  ``ifu_scan_chains_eco.txt``. On r21's tree this moved four registers
  (chains 1, 2 and 5).
- SRAM clock pins (e034aa1, then 92fab28 and 457ebbc): set by the setup slack on
  their two sides after the leaf balance, in the clock ECO and again on the
  extraction of its routes (``flow/sram_clocks.tcl``; specification,
  section 5.1).

3. Commands and times
=====================

On the machine of r21, at 12 threads, from r21's final results:
``make eco FLOW_CORES=12`` (the ECO stages only, since the earlier stages'
stamps matched), then ``make views``, the views committed, and the whole
sign-off run and the project's scripts by hand, as ``make signoff`` runs
them.

4. First pass, r22a
===================

The first pass (commit e034aa1) set each SRAM pin's target by slack and let
its buffer take any net of the ungated tree, as the earlier alignment did.
After the clock changes it read -48.8 ps in its own session and -3.1 ps
after the setup repair. On the extraction of its routes it read -43.6 ps;
the stage on the extraction moved six SRAM pins, swapped 349 cells to SLVT
and ended at -10.5 ps, hold +5.1 ps.

Sign-off on the views of abffd2b gave SIGNOFF FAIL, 27 checks pass:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``slack`` setup, ``func``, SS       -12.0 ps at 32 of 17,803 endpoints, TNS
                                    0.165 ns (``redirect_valid`` to the cache's
                                    replacement bits)
``slack`` hold                      -16.5 ps at SS (a scan hop between two
                                    replacement bits), -11.5 ps at FF (fill
                                    data into a cache data SRAM)
``clocks``                          port skew passes: the pending row is to
                                    be removed
==================================  ===========================================

The project's clock report failed: register skew 79.6 ps at SS outside the
groups (r21: 53.9 ps), and four SRAM pins beyond 30 ps of the mean: three
65.9 to 69.5 ps after it, and the counter file's read clock 30.2 ps before
it (target -25 ps). The three SRAM clock buffers had taken the delay net
that the ECO's setup-leaf step put ahead of one leaf buffer
(``ifu_eco_setup_604_net``, feeding ``clkbuf_leaf_49_clk_regs``), 12 to 50
um from their driver, and the routed wire put the pins 42 to 45 ps later
than the stage had timed them. The rise of the register skew was not traced
to a cause in this run. The views check passed and the scan shift passed.

The SRAM step was therefore changed to work only next to each pin's own
buffer: delay cells ahead of it to make it later, the delay cells that feed
only it taken out to make it earlier, and only then a net that feeds tree
buffers alone, within 40 um.

5. Second pass, r22b
====================

The second pass (commits 92fab28 and 457ebbc) changed only the SRAM step.
Times at 12 threads: the clock ECO about 40 minutes, the stage on its
extraction about 27, views 4.4, sign-off about 24 at 12 jobs.

==================================  ===========  ==========  ==========
Step (flow constraints, SS / FF)    Setup (ps)   TNS (ns)    Hold (ps)
==================================  ===========  ==========  ==========
routed, extracted (r21)             -113.4       -8.8        +0.3
after the clock changes             -48.8        -8.0        -162.8
after the SRAM clock step           -45.4        -7.6        -162.8
after the setup leaves (58)         -47.2        -2.6        -162.8
after the setup repair (97 resized) -4.1         -0.0        -162.8
after the hold repair (2,472)       -4.1         -0.0        -96.4
extraction of the clock ECO         -34.2        -0.2        -74.5
after the SRAM clock step           -30.2        -1.0        -74.5
after the threshold swap (313)      -21.1        -0.5        -70.4
after the hold repair (192)         -21.1        -0.5        +5.0
==================================  ===========  ==========  ==========

The clock ECO put one or two delay cells ahead of eight SRAM clock buffers
and the stage on its extraction three more changes (one delay cell each
ahead of two cache SRAMs, the counter file's read clock to an earlier
net). The hold repair of the clock ECO stopped at its buffer limit, as in
r21, and the stage on the extraction met hold on its own timing. Both
incremental routings ended at 0 violations. The swap stopped with no LVT
cell left on the 400 worst paths.

6. Sign-off
===========

On the views of 29850a4, ``signoff run signoff/ifu.toml -j 12 -D
flow=build/flow_eco`` gave SIGNOFF FAIL, 27 checks pass (not applicable:
frozen, antenna, levels, faults). The ``clocks`` check failed only on the
stale pending row for port skew, which was removed: port skew is 26.9 ps
at SS (at most 55.5 ps). Failing, now rows of ``signoff/pending``:

==================================  ===========================================
Check                               Result
==================================  ===========================================
``slack`` setup, ``func``, SS       -24.8 ps at 80 of 17,803 endpoints, TNS
                                    0.666 ns, from ``redirect_valid`` into the
                                    cache's replacement bits
``slack`` hold, FF                  -1.4 ps at 2 endpoints in ``func`` and
                                    ``shift``, the scan hop from
                                    ``u_icache/lru[42]`` to ``lru[40]``
``record``                          figures differ from r20a's recorded ones
==================================  ===========================================

The worst path counts its input budget from
``u_fetch_addr/f2_fp_addr[17]``, the register nearest the mean that the
constraints choose, whose clock arrives at 428.3 ps (late, SS), and ends at
``u_icache/lru[87]``, whose clock arrives at 356.6 ps (early, SS). The five
worst paths that sign-off prints all end at replacement bits; the slack of
the SRAM paths was not read out of this run.

Power 78.63 mW, IR 2.18% (VDD) and 2.20% (VSS), bench 12 of 12, mutants,
coverage, gate-level simulation, equivalence, routing, DRC and LVS passed.

The project's scripts on the same database: the views check passed, the
clock report passed (register skew 53.2 ps at SS and 39.0 ps at FF outside
the groups, SRAM pins within 30 ps with the worst at +29.6 ps, SLVT 16.9%
of 59,582 cells, utilization 52.8%), and the scan shift passed (8 chains, 8,305 flops, read from the order
that the ECO wrote). The four-state reset and the depth runs read only the
RTL, which is r21's, and were not run again.

7. Not done or not met
======================

- Setup at SS and hold at FF, above. Setup was missed in three runs with
  three different ECO forms (r21 -45.5 ps, r22a -12.0 ps with hold -16.5
  ps, r22b -24.8 ps). The stage on the extraction can only swap thresholds,
  and the clock ECO's session cannot time its own new nets; the capture
  leaves of the replacement bits were not moved on the extraction.
- The later form of the head counter's load (run r21, section 3) was not
  laid out.
- ``make ir-compare`` was not run on r21's tree database.
- No clean rebuild of this run was made.
