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

<img src="runs/pictures/r08_density.png" width="160" alt="Placed IFU, cell density with the ten macros in grey (run r08)">

*Placed design, cell density with the ten macros in grey (run r08, commit e47d729, flow of 94559fb).*

## Status

The design is **not signed off**. The RTL is that of commit e47d729, and the
flow and records are those of the last commit. Run r08 took e47d729 from
synthesis through placement, the clock tree and global routing with the flow
of commit 94559fb, and on to detailed routing, whose first pass left 34,600
violations, most on M2, and which was stopped in its second pass. No routed
database, GDS or whole sign-off run exists yet, and RTL freeze has not been
declared. Global routing now holds more of M2 and M3 in reserve (commit
361a464), which on the same tree database moved a third of the M2 demand and
a fifth of the M3 demand to the upper layers without overflow; detailed
routing from it left 27,113 violations after its first pass (run r08b), M2
end-of-line keep-out still the largest class, and was stopped there. The
figures below name their run. Setup is not met: after global routing the
worst path misses by 128 ps (r08) or 143 ps (r08b) at SS (flow SDC, both
corners in one session), at the instruction buffer's
head registers, whose logic on both sides is too deep for a clock shift
(runs r06 to r08). Hold after the tree is met at FF with 751 buffers, global
routing has no overflow, and nine of the eleven SRAM clock pins lie within
30 ps of the register mean by the project's clock report.

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Open items stand in
`signoff/pending`. Bench, coverage and mutant figures come from the sign-off
command on the RTL; layout figures from the flow's own reports and the
project's clock report (run records under `runs/`).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, e47d729 with the bench of c3409f2 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | `+test=workload`, same | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 | `+test=loop`, same | met |
| Redirect to first dispatch on a hit (`redirect_cycles`) | <= 5 | 4 | all runs, same | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4, 5, 6, 7 and 8 | `make depth`, e47d729 | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) | sign-off `mutants`, e47d729 | met; 20 equivalent, 28, 31 and 103 want a stated rule |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, e47d729 | met |
| Placed setup WNS at SS, `func`, ideal clocks | >= -55 ps for the trial netlist | -38.9 ps (TNS -13.7 ns) | r08, e47d729 | met |
| Setup after the clock tree and repair, SS | >= 0 | -96.1 ps (TNS -65.6 ns), flow SDC, placement parasitics | r08, e47d729 | open |
| Setup at global routing, SS | >= 0 | -128.4 ps (TNS -108.3 ns); -142.9 ps (TNS -102.8 ns) with the new reserve; both corners in one session | r08 and r08b, e47d729 | open |
| Hold after the clock tree and repair, FF | >= 0 | +4.8 ps with 751 buffers | r08, e47d729 | met at the tree stage |
| Global routing overflow | 0 | 0 | r08, e47d729 | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | -38.0 to -1.1 ps at SS, 2 of 11 beyond (both low data macros); -27.4 ps worst at FF; the tree stage's own estimate was -16.9 to +27.4 ps | clock report on the tree database, r08, e47d729 | open |
| Clock skew at the registers, `core_clk` (own script) | reported | 105.6 ps at SS (366.2 to 471.9 ps), 94.8 ps at FF | clock report, r08, e47d729 | reported |
| Setup and hold in both modes, routed | >= 0 | not run | | open |
| SLVT share of cells (own script) | <= 28% | 17.9% of 56,709 cells | clock report, r08, e47d729 | met after the tree |
| Utilization, cells over core less macros | 48% at the floorplan | 48.0% (scan netlist in the pinned core), 51.9% after the tree | r08, e47d729 | met |
| Placed cells | about 48,000 | 54,706 at depth 8 | r05, e47d729 | open, see below |
| Static IR drop per rail at virus power | <= 2.4% | not run | | open |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `make reset-4state`, e47d729 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,145 flops, stitched again in clock order | `scripts/scan_shift.sh` on the r08 tree netlist, e47d729 | met on the tree netlist; final netlist not yet built |

Every timing and power figure rests on the platform's fake SRAM views, which
have a typical corner only, so each is an estimate.

The outline is pinned at what the 48% rule gives for commit e47d729: a core
of 125.064 x 200.340 um inside a die of 127.224 x 202.500 um (25,763 um2),
from 7,436 um2 of standard cells in the scan netlist and 9,562 um2 of macros.

`IBUF_DEPTH` is 8. The placed design is 54,706 cells (run r05), 14% over the
48,000-cell estimate, after the second timing round split the buffer into two
head registers and a ring. No logic was added or removed to reach a size.

Open work, in order: detailed routing to the end (the M2 end-of-line
keep-out follows the cell density), then the routed database, GDS and whole
sign-off run of e47d729 in both modes; setup, where the instruction buffer's count-to-head
and head-to-aligner paths are each about 1,000 ps long and want an RTL
change; the virus power and the IR maps; RTL freeze; the hand-off views
(`make views`, written and not yet run).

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
| `make eco` | scripted hold ECO on the routed database, written as the flow variant `eco` (not yet run) |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency and skew, SRAM clock pins on the final database |
| `make views` | GDS, abstract LEF, Liberty at each corner, netlist, parasitics and constraints under `build/views` |
| `make ir-maps`, `make layout-picture` | drop maps of both rails from the sign-off run's IR check, and a picture of the GDS (not yet run on a routed database) |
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
