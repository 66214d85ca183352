..
   ==========================================================================
   r07_first_route.rst
   Global routing of commit e47d729, stopped in detailed routing
   ==========================================================================

==========================================================
Run r07: Commit e47d729 Through Global Routing
==========================================================

1. Run
======

The placement of run r05c (commit e47d729, eight threads) was taken through
the clock tree stage again with the changes of commit 0a4c892, then through
global routing and into detailed routing, at eight threads. Detailed routing
stopped 34 minutes in (section 5). The flow commit of each figure is 0a4c892.

2. Global routing
=================

Global routing of the r06 tree database was read again at three extra
iterations and the platform's 25% capacity reserve on every layer. It left
1,337 overflows, 1,201 of them horizontal (M6 790, M4 396, M5 81, M3 34,
M7 23, M2 13), while the block as a whole used 47% of the derated capacity.
Nearly all of them lie between x = 25 and 40 um and y = 0 and 40 um: the
east side of the way-select channel and the west part of the way-1 low data
macro, where the two ways' 256-bit read data and the fill write data leave
the channel eastward over the macro, on M6 alone since the macro blocks M4
(``runs/pictures/r06_grt_overflow.png``, from ``scripts/overflow_map.py``).
The placement had put the fetch-address unit's predecode and way select
east of the tags, so both ways' data cross the way-1 column, and the write
packet and the buffer's ring cross back.

The same database with other reserves, three extra iterations unless said
otherwise:

==========================================  ===========  =========
Reserve per layer                           Overflow     Usage
==========================================  ===========  =========
0.25 on M2 to M7 (platform)                 1,337        46.8%
0.10 on M2 to M7                            76           38.4%
none                                        0            32.3%
M2 0.20, M3 0.15, M4 0.05, M5 0.10,         0 (after 12  38.0%
M6 0, M7 0.10                               iterations)
==========================================  ===========  =========

The last set keeps most of the reserve on the pin-access layers and gives up
that of the upper horizontal layers, which the whole block used to 13 to 18%.
It is set before global routing (``flow/grt_setup.tcl``), so the placer's
routability estimate keeps the platform's values. On this run's tree
database the stage routed without overflow: 822,107 um of wire, 37.2% of
the derated capacity, 12 minutes with pin access.

3. Clock tree stage
===================

Hold
----

In run r06, 4,052 of the 5,837 hold buffers went to scan inputs. With ideal
clocks, the hold slack of the scan inputs at FF on the placement was 20.3 ps
at the median of 401, so the placement's 20 ps hold margin buffered nearly
every shift hop. The stage now repairs hold with a 5 ps margin and with the
delay cells (HB1 to HB4), which the platform's ``*xp*`` pattern bars, freed
for that repair:

==============================  ====================  ====================
Hold repair at FF               r06                   r07
==============================  ====================  ====================
endpoints found                 7,256                 1,317
buffers inserted                6,026 (RSZ-0060)      1,526
worst hold after repair         -107.3 ps             +4.9 ps
==============================  ====================  ====================

SRAM clock pins
---------------

A fake SRAM's clock pin has 25 fF, about fifty register clock pins, so the
leaf net that takes it is slowed by tens of picoseconds. Each pin now tries
the four best nets by load arrival and distance and keeps the one whose pin
arrives nearest the mean. The stage's own figures (placement parasitics,
clock wires at M5) put six of the eleven pins 32 to 54 ps after the mean,
since every candidate is slowed alike. The project's clock report on the
tree database reads -34.8 to +50.8 ps at SS, with three pins beyond 30 ps
(both data-high macros and way 0's data-low macro), against seven in r06.

Later clock for the head registers
----------------------------------

The stage gives a clock gate's registers a later clock when paths into them
fail and paths out of them keep 60 ps. Both head gates failed on both sides
before setup repair (``ifu_late_gates.txt``)::

    u_ibuf/u_head0_gate/u_icg  410 registers, 0 buffers: into -74.7 ps, from -106.1 ps
    u_ibuf/u_head1_gate/u_icg  410 registers, 0 buffers: into -93.7 ps, from -113.2 ps

so no buffer was added. The head registers sit between two paths that are
each too long, and a clock shift cannot help them.

Setup
-----

Setup repair at SS found 2,352 failing endpoints and worked on the worst 5%
for 300 iterations: -131.2 ps, TNS -92.9 ns, worst at
``u_ibuf/head1[403]``. At the end of the stage (flow SDC, placement
parasitics): setup -131.5 ps, TNS -94.9 ns; hold +4.9 ps.

4. Timing at global routing
===========================

The path classes after global routing (both corners in one session, flow
SDC):

==============================  ==========  ==================================================
Class                           Slack (ps)  Endpoint
==============================  ==========  ==================================================
redirect to SRAM                -53.3       ``u_icache/g_way[0].u_data_low/u_macro/addr_in[6]``
target-buffer loop              -18.3       same
SRAM read to buffer             +78.9       ``u_ibuf/head1[125]`` D
aligner loop                    +8.6        ``u_aligner/pkt[132]`` D
packet to dispatch register     +85.1       ``u_dispatch/dispatch_instr[219]`` D
dispatch_ready fan-out          +13.0       ``u_dispatch/u_gate/u_icg/ENA``
input ports                     -113.9      ``u_fill/g_line[0].u_upper_gate/u_icg/ENA``
output ports                    +32.5       ``axi_arvalid``
any                             -181.4      ``u_ibuf/head0[360]`` D
==============================  ==========  ==================================================

Setup TNS was -138.6 ns and hold -48.0 ps. The worst path runs from the
buffer's count through 26 gates of the aligner into the head register, as in
run r06. The redirect-to-SRAM path met its SRAM clock 83 ps before the
register mean, because way 0's low data macro hung on a net that the
placement estimate had put at the mean.

5. Detailed routing
===================

Detailed routing stopped in its first pass, at 70%, with DRT-0255 (no path)
on 17 nets, all at the pin edges of the two tag macros (x = 51.9 to 55.9 um)
and of the counter file (x = 91.8 to 95.8 um)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_icache/tag_rdata\[36\]
      in worker of routeBox ( 51870 0 ) ( 55860 3990 ).

Pin access had warned on every macro pin: 1,001 pins "not on routing grid"
(DRT-0418) and 887 with "no routing tracks through the centre" (DRT-0419).
The SRAM pins are 24 nm squares at the macro's edge, reached only along M4.
The macro origins had been snapped to row pairs (0.54 um) and the M4 tracks
run every 48 nm from 12 nm, so no pin centre was on a track. The floorplan
also put the counter file against the target buffer's way-0 pin edge,
22 nm away, covering 110 of its 139 pins.

The floorplan now steps each macro origin by row pairs until its pins'
centres lie on M4 tracks (2.16 um grid), and stands the counters 6 um off the
target buffer. The floorplan check tests the alignment: it fails all ten
macros on this run's database and passes the new floorplan. These changes
need a new placement, so the pass continues as run r08.

6. Not checked
==============

No routed database, GDS, power, IR or sign-off run came from this pass.
