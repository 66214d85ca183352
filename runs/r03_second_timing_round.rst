..
   ==========================================================================
   r03_second_timing_round.rst
   Placement at depth 8 after the second RTL round
   ==========================================================================

==========================================================
Run r03: Placement at Depth 8 After the Second RTL Round
==========================================================

1. Run
======

The RTL of commit 94763c6 was placed at ``IBUF_DEPTH`` 8 with ``make place``
in its own work folder at six threads. It holds three changes made against
the worst paths of run r02b:

- the instruction buffer keeps two head registers, which alone see the
  aligner's ``pop``, and the other six entries sit in a ring addressed by
  read and write slots (commit 666bdf0);
- the redirect loop count is stored raw and decremented a cycle later, and
  the resume compare is registered (commit 41ecf4e);
- every array forms ``redirect_taken`` locally, so the pin meets a small
  fan-out and one address select (commit 94763c6).

2. Result
=========

The path classes compare with run r02b as follows. Slack is at SS with ideal
clocks and placement parasitics.

===========================  =========  =========
Path class                   r02b (ps)  r03 (ps)
===========================  =========  =========
any (WNS)                    -57.9      -29.9
input ports                  -47.3      -3.3
redirect to SRAM             -22.4      +5.0
target-buffer loop           +12.3      +8.5
aligner loop                 +100.4     +9.4
SRAM read to buffer          +79.7      +85.2
packet to dispatch register  +187.2     +150.3
dispatch_ready fan-out       +202.5     +148.9
TNS (ns)                     -123.2     -3.9
===========================  =========  =========

The worst path still ends at the head registers. Synthesis merges the pop
decode with the count-based selects ahead of the buffer tree, so two gate
levels remain after the pop::

    59.2  950.7 v u_ibuf/place11231/Y (BUFx6f_ASAP7_75t_SL)
    49.3 1000.0 v u_ibuf/place11228/Y (BUFx12f_ASAP7_75t_SL)
    53.9 1053.9 v u_ibuf/_28453_/Y (AO32x1_ASAP7_75t_SL)
    32.9 1086.8 v u_ibuf/_28454_/Y (AO221x2_ASAP7_75t_SL)
                 -29.9   slack (VIOLATED)

The input-port miss is ``redirect_valid`` reaching the return-stack pointer
through the flush gating of push and pop. The redirect-to-SRAM class is down
to one gate and one select, and its last wire to a tag macro takes 123 ps, so
it is bound by placement.

3. Size
=======

The ring's read selects and the head registers cost area: the design now
places 54,036 cells (utilization 49.8% by the plan's definition, 69.6% by
sign-off's, SLVT 16.9%) in a core of 124.848 x 199.800 um. That is 12.6% over
the 48,000-cell estimate at depth 8, where run r02b placed 47,750.

4. Not checked
==============

The bench fails ``+test=loop`` at depth 8 on this RTL as it did at commit
d13d4b8 (a replay stall in the second iteration of a two-FP loop), and passes
its other eleven runs. No clock tree, hold repair or routing was run. The
depth choice was not repeated on this RTL.
