# KARLOVAC-IFU

KARLOVAC-IFU is the instruction fetch and dispatch unit of one core of a VLIW
baseband DSP. It fetches 256-bit fetch packets from a two-way 16 KB instruction
cache or a 64-row loop buffer, predicts discontinuities with a two-way target
buffer, 4,096 direction counters and a return stack, assembles execute packets
across packet boundaries, expands compact instructions and dispatches up to
eight instructions a cycle to the core's eight unit slots. It fills the cache
through a 128-bit AXI4 read master, is controlled through an AHB-Lite slave on
an asynchronous 400 MHz fabric clock, and carries the vector unit's 544-bit
load-return bus through one register stage. It is built flat in ASAP7 for
900 MHz at the slow corner, with ten SRAM macros, full scan and clock gating.

<img src="runs/pictures/r05_density.png" width="160" alt="Placed IFU, cell density with the ten macros in grey (run r05)">

*Placed design, cell density with the ten macros in grey (run r05, commit e47d729).*

## Status

The design is **not signed off**, and RTL freeze has not been declared. The
RTL is that of commit e47d729. The flow now has every stage to GDS (clock
tree with the SRAM clock pins on the register tree, scan chains stitched
again in clock order, repair, global and detailed routing, fill, GDS), but the
first pass of e47d729 has reached only the clock tree stage (run r06), and
its global routing did not clear overflow in 30 iterations and was stopped:
no routed database or GDS exists, the whole sign-off run has not been made, and
`make signoff` has not run to its end. After the tree and repair, setup is
-122.7 ps at the instruction buffer's head registers (flow SDC, placement
parasitics), hold -107.3 ps at a scan input, and seven of the eleven SRAM
clock pins lie more than 30 ps from the register mean.

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Open items stand in
`signoff/pending`. Bench, coverage and mutant figures come from the sign-off
command on the RTL; placement figures from the flow's own reports and the
project's clock report (run records under `runs/`).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, e47d729 with the bench of c3409f2 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | `+test=workload`, same | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 | `+test=loop`, same | met |
| Redirect to first dispatch on a hit (`redirect_cycles`) | <= 5 | 4 | all runs, same | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4, 5, 6, 7 and 8 | `make depth`, 2c113c2 | met then, not repeated on e47d729 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) | sign-off `mutants`, same | met; 20 equivalent, 28, 31 and 103 want a stated rule |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, same | met |
| Placed setup WNS at SS, `func`, ideal clocks | >= -55 ps for the trial netlist | -17.3 ps (TNS -3.4 ns) | r05, e47d729 | met |
| Setup after the clock tree and repair, SS | >= 0 | -122.7 ps (TNS -96.5 ns), flow SDC, placement parasitics | r06, e47d729 | open |
| Hold after the clock tree and repair, FF | >= 0 | -107.3 ps, repair stopped at 6,026 buffers | r06, e47d729 | open |
| Clock skew at the registers, `core_clk` (own script) | reported | 163 ps at SS (363 to 526 ps), 110 ps at FF | clock report, r06, e47d729 | reported |
| Setup and hold in both modes, routed | >= 0 | not run | | open |
| SLVT share of cells (own script) | <= 28% | 15.1% | clock report, r06, e47d729 | met after the tree |
| Utilization, cells over core less macros | 48% at the floorplan | 49.9% placed (69.8% with macros and taps) | clock report, placed e47d729 | met |
| Placed cells | about 48,000 | 54,706 at depth 8 | r05, e47d729 | open, see below |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | -34 to +81 ps at SS, -40 to +61 ps at FF; 7 of 11 beyond | clock report, r06, e47d729 | open |
| Static IR drop per rail at virus power | <= 2.4% | not run | | open |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `make reset-4state`, e47d729 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 | `make scan-shift`, c41bf2e | met then, chains since stitched again |

Every timing and power figure rests on the platform's fake SRAM views, which
have a typical corner only, so each is an estimate.

The outline that the 48% rule gives for commit e47d729 is a core of
125.064 x 200.340 um inside a die of 127.224 x 202.500 um (25,763 um2), from
7,436 um2 of standard cells in the scan netlist and 9,562 um2 of macros.
It becomes a locked goal at RTL freeze.

`IBUF_DEPTH` is 8. The placed design is 54,706 cells (run r05), 14% over the
48,000-cell estimate, after the second timing round split the buffer into two
head registers and a ring. No logic was added or removed to reach a size.

Open work, in order: global routing without overflow, the routed database
and GDS of e47d729 and the whole sign-off run in both modes; setup after the tree, where the clock gates'
four-level subtrees leave register arrivals 163 ps apart at SS and the
count-to-head path of the instruction buffer is about 1,070 ps long (run r06
names a later clock for the head gates or a shorter path in the RTL); hold
repair, which leaves one scan input at -107 ps; the SRAM clock pins, hung on
nets up to 57 um away; the virus power and the IR
maps; RTL freeze with the outline as a locked goal; the hand-off views
(`make views`, written and not yet run); CI took 46 minutes in a dry run on a
loaded machine, against the 20 aimed at.

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and OpenROAD. CI installs the Debian
packages it uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through detailed placement, early sign-off and the floorplan check |
| `make bench` | the twelve bench runs and the goals on the RTL |
| `make place`, `make final` | the flow under `build/flow`, to placement or to GDS; a stage reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency and skew, SRAM clock pins on the final database |
| `make views` | GDS, abstract LEF, Liberty at each corner, netlist, parasitics and constraints under `build/views` |
| `make depth` | the sustained workload at `IBUF_DEPTH` 4 to 8 |
| `make reset-4state` | four-state reset simulation in Icarus |
| `make scan-shift` | shift simulation through every scan chain of the final netlist |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | models of the two macros that the platform ships without a usable one |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | table of runs and their records |
