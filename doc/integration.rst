..
   ==========================================================================
   integration.rst
   Integration notes for the chip team
   ==========================================================================

==============================
KARLOVAC-IFU Integration Notes
==============================

1. Placement in the core
========================

The IFU is a flat hard block of 128.520 x 204.120 um, long side north-south,
fixed at RTL freeze (commit 08df33d). Its ports are placed on the edges that
face the units it talks to, as in the following table. The ports themselves
are given in the interface specification, and the outline, pins and grid in
the specification, section 8.

=====  ==============================  ==============================================
Edge   Neighbour                       Interfaces
=====  ==============================  ==============================================
North  vector unit, load-return        ``load_return_in_data``,
       source                          ``load_return_in_sideband``
South  vector unit, load-return sink   ``load_return_out_data``,
                                       ``load_return_out_sideband``
East   core (decode, branch unit)      dispatch, redirect, resolve, ``clk``,
                                       ``rst_n``
West   L2, fabric, test                AXI4 read master, AHB-Lite slave, scan
=====  ==============================  ==============================================

Signals use M1 to M7 inside the block, and M8 and M9 carry only its power, so
the abstract blocks every layer over the whole outline and chip routes go
around the block.

2. Clocks
=========

The IFU takes the two clocks in the following table. They are asynchronous to
each other, and all crossings between them are inside the IFU.

============  ============  ============  ============  ================================
Port          SDC clock     Functional    Scan shift    Clocks
============  ============  ============  ============  ================================
``clk``       ``core_clk``  900 MHz       100 MHz       all core-side logic and the ten
                                                        macros
``ahb_hclk``  ``ahb_clk``   400 MHz       100 MHz       the AHB-Lite slave
============  ============  ============  ============  ================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both
modes. The port budgets of section 4 count from the mean clock arrival at the
registers of the IFU, and the chip clock tree must balance that arrival
against the registers of the neighbours. The following table gives the clock
arrival at the register nearest that mean, with 5% OCV, counted from the edge
at the driver of the clock port (``BUFx2_ASAP7_75t_L``, which alone takes
about 60 ps at SS). These are the figures of the routed netlist of run r17,
and the hand-off SDC adds them into every port delay.

==========  ======  ==========  =========  ==========
Clock       Corner  Early (ps)  Late (ps)  Mean (ps)
==========  ======  ==========  =========  ==========
core_clk    SS      360.6       409.8      385.2
core_clk    FF      214.0       242.3      228.2
ahb_clk     SS      123.3       141.7      132.5
ahb_clk     FF      72.9        82.9       77.9
==========  ======  ==========  =========  ==========

The Liberty views give the spread of the register clock arrivals from an
ideal rising edge at the clock pin, without OCV, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
in the following table (run r17). The latest ``clk`` arrivals are those of
the useful-skew groups of the specification, section 5.1, which the routed
ECO sets 20 to 60 ps after the other registers.

============  ======  =============  ===========
Pin           Corner  Earliest (ps)  Latest (ps)
============  ======  =============  ===========
``clk``       SS      300.5          407.3
``clk``       FF      187.6          257.1
``ahb_hclk``  SS      111.1          117.8
``ahb_hclk``  FF      66.9           71.3
============  ======  =============  ===========

3. Resets
=========

``rst_n`` resets the core-clock logic and the AXI link, and ``ahb_hresetn``
resets the AHB-Lite slave. Both are asynchronous and active low, and each is
synchronized inside the IFU into both clocks. A reset must be held low for at
least 8 cycles of each running clock, which is 20 ns in functional mode with
both clocks running and 80 ns in scan shift. At power-up both resets are
asserted with the clocks running and may be released in either order. The
core sends its first redirect once ``dispatch_redirect_ready`` is high, and an
AHB access to a core-clock register before the core side is out of reset gets
an ERROR response. What each reset does alone is given in the following
table.

=====================  ========================================  ====================================
Reset                  Effect inside the IFU                     What the neighbours see
=====================  ========================================  ====================================
``rst_n`` alone        Core-clock state, loops, predictors,      ``dispatch_valid`` and
                       cache lines and outstanding reads are     ``dispatch_redirect_ready`` are low
                       cleared. A clearing sweep of 256 cycles   from the fourth ``clk`` edge after
                       follows. The AHB side abandons any        ``rst_n`` falls until the sweep
                       crossing.                                 ends, about 285 ns after the
                                                                 synchronized release. Core-clock
                                                                 registers answer ERROR on AHB until
                                                                 the core side is out of reset.
``ahb_hresetn`` alone  The AHB-Lite slave clears and abandons    An AHB access in the first cycles
                       any crossing. The core side keeps its     after the release is held with
                       registers and goes on fetching and        ``ahb_hreadyout`` low and completes
                       dispatching.                              once the slave is out of reset.
=====================  ========================================  ====================================

``rst_n`` is the ARESETn of the AXI link, so L2 must reset its end of the link
with it. Neither reset stops the load-return pass-through (section 5). In scan
mode both resets act directly on the flops, without their synchronizers.

``rst_n`` also gates ``axi_arvalid`` without a register, which keeps it low at
every ``clk`` edge at which ``rst_n`` is low. Apart from that gate, the resets
reach only synchronizer first stages, which the IFU bounds to one ``clk``
period from the pin with clock latency ignored. The Liberty views show this
bound as setup arcs of ``rst_n`` and ``ahb_hresetn`` against both clocks,
which count the clock latency in, so the chip must time the reset nets to the
same bound rather than by those arcs.

4. Port timing
==============

The budgets in the following table are the part of the cycle taken outside
the IFU, counted from the mean clock arrival of section 2. Minimum delays are
0 for inputs and outputs. Every input is assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and every output to drive 10 fF. A neighbour with a
weaker driver or a larger load must be checked again against the timing model.

==================  ============  ==========  ===========  ========================================
Interface           Clock         Input (ps)  Output (ps)  Note
==================  ============  ==========  ===========  ========================================
Dispatch            ``clk``       600         390          ``dispatch_ready`` in, all other
                                                           dispatch ports out, driven by the
                                                           dispatch register
Redirect            ``clk``       600                      the address reaches the SRAM pins
                                                           through one multiplexer without a
                                                           register
Resolve             ``clk``       600                      registered on entry
Load-return         ``clk``       500         500          registered once inside the IFU
AXI4                ``clk``       555         555          registered on entry and exit
AHB-Lite            ``ahb_hclk``  1,000       1,000        registered on entry and exit
Scan                both          50%         50%          of the clock period in every mode
==================  ============  ==========  ===========  ========================================

In scan shift all ports have 50% of the 10 ns period. The redirect path is the
tightest inside the IFU (315 ps), so the core must drive the redirect ports
directly from registers.

The hand-off SDC of each mode and corner (section 10) holds these budgets with
the clock arrival added as a number, so it times the block's netlist exactly
as the project's own constraints do. On the routed netlist of run r17, every
port meets its budget at SS and FF in both modes (sign-off run of r17). The
tightest is ``redirect_valid`` to the enable of the fetch address clock gate
``u_fetch_addr/_8827_``, which is checked at the gate's own clock pin: it
missed by 3.0 ps on run r16 and meets with +12.5 ps in the sign-off run of
r17, after the ECO's threshold swap.

5. Load-return pass-through
===========================

The 512 data bits and 32 sideband bits of the vector unit enter on the north
edge and leave on the south edge one ``clk`` cycle later. The IFU takes no part
in the bus beyond this register. The register has no reset and no enable, so it
passes data through either reset, and after reset its output is the last value
sampled. The vector unit must allow for the added cycle of latency. The pins
take the west 60 um of the north and south edges in bit order from west to
east, on M5 and M7 in turn, and the input and output pins of each bit share
one x position, so the units above and below can line up with the block.

6. Duties of the core
=====================

6.1 Redirects
-------------

The core presents a redirect with ``redirect_valid`` and holds it, with all
its fields, until an edge at which ``dispatch_redirect_ready`` is high. That
signal is low through a core reset, the clearing sweep that follows it and an
invalidate. After reset the IFU fetches nothing until the first redirect, so
the core must send a plain redirect to its first program address once
``dispatch_redirect_ready`` rises. An EP accepted at the same edge as a redirect
counts as accepted.

6.2 Loops and interrupts
------------------------

A hardware loop is started with a redirect of kind loop. Only one loop is
active in the IFU, and every redirect ends it. When an interrupt, an exception
or a nested loop takes over, the core saves the loop start, the loop end and
``dispatch_loop_remaining`` of the last EP that it accepted (the saved EP).
The ``LOOP_COUNT`` register holds the same value. To return, it sends a redirect of kind
resume with the values in the following table.

================================  =======  ==================  ========================
Return point                      Kind     ``redirect_pc``     ``redirect_loop_count``
================================  =======  ==================  ========================
in the iteration of the saved EP  resume   return address      saved value + 1
after the end of an iteration     resume   loop start          saved value
================================  =======  ==================  ========================

The count is the number of iterations still to run, including the one that
continues at ``redirect_pc``, and ``redirect_loop_start`` and
``redirect_loop_end`` are the saved values. The saved EP ended an iteration
when its end is the loop end. When it ended the last iteration (saved value 0),
the loop is over and the return is a plain redirect.

6.3 Resolves
------------

The core reports each resolved discontinuity, taken or not, on the resolve
port, at most one in a cycle. ``resolve_exit_pc`` is the end of the last EP
before the target. ``resolve_counter``, ``resolve_way`` and ``resolve_hit`` are
the ``dispatch_pred_counter``, ``dispatch_pred_way`` and ``dispatch_pred_hit``
of that EP, returned unchanged, since the IFU updates the predictors from them
without reading its arrays. Resolves have no ready signal, and the core sends resolves
only for EPs accepted since the last reset.

6.4 Dispatch
------------

``dispatch_ready`` may change in any cycle. An EP with ``dispatch_illegal`` or
``dispatch_bus_error`` carries no valid slot, and the core takes an exception
on it. After a bus-error EP the IFU offers nothing until the next redirect.

7. Duties of L2 and the fabric
==============================

L2 resets its end of the AXI link with ``rst_n``. The IFU issues only reads of
one 32-byte FP in two 128-bit beats with ID 0, with at most two outstanding,
and L2 returns them in order. SLVERR or DECERR marks the FP as an error and is
passed to the core as a bus-error EP. ``axi_rready`` can be low while the line
buffer of the IFU is full.

On the AHB-Lite slave only word accesses are supported, and any other size or
an unmapped address gets an ERROR response. Accesses to registers take wait
states while they cross to the core clock, and get ERROR while the core is in
reset. After code in L2 has changed, software writes ``INVALIDATE`` and polls
it until it reads 0.

8. Scan
=======

The IFU has full scan with eight chains. The scan ports and modes are given
in the following table.

========  ===========  =============  ======================  ==============================
Mode      ``scan_en``  ``scan_mode``  Clocks                  Chains
========  ===========  =============  ======================  ==============================
func      0            0              900 and 400 MHz         not used
shift     1            1              100 MHz on both         ``scan_in[i]`` to
                                                              ``scan_out[i]``
capture   0            1              from the tester         capture the responses
========  ===========  =============  ======================  ==============================

The chains of the routed netlist of run r22b are given in the following
table (the tree stage of r21 stitched them in clock order, and the ECO
moved a register to the start or end of chains 1, 2 and 5, so that no chain
starts or ends in a useful-skew group). Every scan flop shifts its inverted
output, so a chain of odd length inverts the bit that entered it.

=====  ============  ======  =========================
Chain  Clock         Flops   ``scan_out`` shows
=====  ============  ======  =========================
0      ``clk``       1,178   ``scan_in`` as shifted in
1      ``clk``       1,178   ``scan_in`` as shifted in
2      ``clk``       1,179   ``scan_in`` inverted
3      ``clk``       1,178   ``scan_in`` as shifted in
4      ``clk``       1,179   ``scan_in`` inverted
5      ``clk``       1,178   ``scan_in`` as shifted in
6      ``clk``       1,179   ``scan_in`` inverted
7      ``ahb_hclk``  56      ``scan_in`` as shifted in
=====  ============  ======  =========================

No chain changes clock, so the chip needs no lock-up element inside the
block. Clock gates open on ``scan_en``. With ``scan_mode`` high the resets
bypass their synchronizers, and the tester controls them like any other
input. Only func and shift are timed at sign-off, and the views are given for
both.

9. Power grid and IR drop
=========================

The power grid of the IFU is fed on M9 from bumps on a 50 um grid over the
block, VDD and VSS in a checkerboard, with a VDD bump at the centre of the
outline (specification, section 10.2). Each bump is a 20 um square pad. On the
frozen outline the pads are at the centres in the following table, from the
south-west corner of the die.

=====  =====  ================================================================
Rail   Pads   Centres (um)
=====  =====  ================================================================
VDD    7      (64.26, 102.06), (64.26, 2.06), (64.26, 202.06), (14.26, 52.06),
              (114.26, 52.06), (14.26, 152.06), (114.26, 152.06)
VSS    8      (14.26, 2.06), (114.26, 2.06), (14.26, 102.06), (114.26, 102.06),
              (14.26, 202.06), (114.26, 202.06), (64.26, 52.06), (64.26, 152.06)
=====  =====  ================================================================

The chip must place the IFU so that its bump array lands at those positions.
If it cannot, the bump positions must be handed back and the IR analysis of
the block run again. The M9 straps of each rail are the supply pins of the
abstract, 1.6 um wide at a pitch of 10.8 um per rail.

The power virus (``+test=virus``) draws 78.6 mW at SS in the sign-off run of
r22b, with each SRAM counted at its specified power, and 80.3 mW with the fill
path's activity added (specification, section 10.1). The IR limit of the IFU
is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus
power itself, taken from ideal sources at the bump pads to the cell pins.
The static drops of run r22b are given in the following table.

=====  ==========  ===============  ======  ==============================
Rail   Virus       Virus with fill  Limit   Worst point
=====  ==========  ===============  ======  ==============================
VDD    2.18%       2.20%            2.4%    bimodal counter macro (91.4,
                                            185.4 um)
VSS    2.20%       2.22%            2.4%    SRAM clock buffer beside the
                                            counter macro (85.7, 200.3 um)
=====  ==========  ===============  ======  ==============================

Drops at different levels of the hierarchy add, so the drop in the package,
the bumps and any grid above the pads must fit in what the chip total leaves
after this share. The IFU keeps no margin for them.

10. Hand-off views
==================

``make views`` builds the views from the sign-off database into
``build/views``, each corner in an openroad session of its own at three
threads, and ``make views-check`` reads them back. The LEF, Liberty, SDC and
pin order are also kept in the repository under ``views/``, where sign-off
compares them with a fresh build (Liberty figures within 1% or 0.5 ps). The
GDS, netlist and SPEF are rebuilt, not kept. The views are given in the
following table, with their sizes and the time of each session on run r17,
which took about 7 minutes in all.

======================  ==============================================  ========  ==============
File                    Contents                                        Size      Session (s)
======================  ==============================================  ========  ==============
``ifu.gds``             layout, copied from the routed database         94.4 MB   copy
``ifu.v``               routed netlist                                  9.9 MB    copy
``ifu.spef``            parasitics of the netlist, one RC corner        112.3 MB  copy
``ifu.lef``             abstract, pins on M4, M5 and M7, supply on M9   329 kB    10, with the
                                                                                  pin order
``ifu_pins.csv``        pin order                                       106 kB
``ifu_ss.lib``          timing model at SS, 0.63 V, 100 C               1.6 MB    70
``ifu_ff.lib``          timing model at FF, 0.77 V, 0 C                 1.6 MB    66
``ifu_func_ss.sdc``     functional constraints at SS                    6.7 kB    77
``ifu_func_ff.sdc``     functional constraints at FF                    6.7 kB    54
``ifu_shift_ss.sdc``    scan shift constraints at SS                    6.1 kB    76
``ifu_shift_ff.sdc``    scan shift constraints at FF                    6.1 kB    48
======================  ==============================================  ========  ==============

The pin order lists every signal pin once, with its direction, edge, layer,
the centre of its shape in um from the south-west corner of the die, and its
place along the edge, counted from west to east on the north and south edges
and from south to north on the east and west edges. The neighbours place their
facing pins in the same order, so the wires between blocks do not cross.

The SDC files stand alone. Each is generated from the project's constraints of
its mode on the routed netlist, with the clock arrival of section 2 written
into every port delay, so it names no file and no object beyond the block's
ports, its clocks and the platform's cells. The reset bound ignores clock
latency, so an output that it reaches (``axi_arvalid``, and ``axi_rready`` in
scan shift) gets a bound of its own from the reset ports, less the clock
arrival that the output delay holds, and is timed as inside the block.

The Liberty views hold one cell ``ifu`` each, written from the functional
constraints without input drivers, so each arc starts at an ideal edge on its
pin and the driver of the clock port is not counted in. The chip adds the
slew of its own drivers. The model has no typical corner, and it holds no
OCV derate and no clock uncertainty, which the chip applies itself. Inside the
block the 5% OCV of sign-off takes up to 36.1 ps more of an input's setup
window than the model shows at SS (20.7 ps at FF), and up to 32.3 ps more of
its hold window (18.5 ps at FF). Each output has one clock-to-output table,
the longest, so the chip's hold check at an output is optimistic by up to
134.7 ps at SS and 70.8 ps at FF. The block's own hold slack at its
outputs, with the budgets of section 4, is the figure to use.

``make views-check`` times the routed netlist with the project's functional
constraints and with the hand-off SDC, and reads the LEF and Liberty into a
test design that holds the block as one cell, as the chip does. It fails on a
port missing from either view, on any Liberty line that the model writer does
not write, on any warning while the views are read, and on any port whose
slack differs beyond its tolerance. The scan shift SDC is not read back. The
tolerances, the worst differences found on run r17 and what is left out are
given in the following table.

===============================  =========  ==========  ========================================
Comparison                       Tolerance  Worst (ps)  Note
===============================  =========  ==========  ========================================
hand-off SDC, every port         0.2 ps     0.05        delays rounded to 0.1 ps
Liberty, input setup and hold    1 ps       0.01        ideal edges, no derates, both sessions
Liberty, output setup            25 ps      17.4        the model puts the load at the output
                                                        buffer, without the wire to the pin
Liberty, output hold             not held   134.7       longest clock-to-output only
Liberty, ``rst_n`` and           not held   114.2       bounded with clock latency ignored
``ahb_hresetn``
===============================  =========  ==========  ========================================

The check compares 7,696 slacks at each corner and passes on the views of run
r17. It was seen to fail on a Liberty
view with one pin group removed, one setup arc moved by 20 ps and one foreign
attribute added, and reported each of the three.

11. Estimates
=============

The ten SRAMs are the platform's fake macros, whose Liberty has a typical
corner only. Sign-off and the views read that typical Liberty at SS and FF
alike, with a derate of 10% each way inside the block. Every figure that
passes through an SRAM pin is therefore an estimate. For the chip these are:

- the setup and hold arcs of the redirect ports, which reach the SRAM address
  pins through one multiplexer
- the virus power and the IR drops of section 9, which count each SRAM at its
  specified power rather than at a model of its own
- the blockages of the macros, which the abstract covers with its full-area
  blockage on every layer anyway

The other port arcs start or end at flops of the platform's SS and FF
Liberty and do not rest on the SRAM views.
