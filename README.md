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

<img src="runs/pictures/r08b_final_layout.png" width="160" alt="Routed IFU, the flow's final picture (run r08b)">

*Routed design, the flow's final picture (run r08b, commit e47d729, flow of 18eade9).*

## Status

The design is **not signed off**, and RTL freeze is not declared. The RTL
is that of commit 08df33d; the flow, records and README are those of the
last commit.

Run r08b took commit e47d729 to a routed database with no routing
violation and a GDS, and the whole sign-off run (`signoff run
signoff/ifu.toml`, every check, modes `func` and `shift`, corners SS, TT
and FF) ran on it: routing, DRC, LVS, gate-level simulation, equivalence
with the synthesized netlist and the RTL, power and the function checks
pass; slack, electrical, clocks, IR, structure and crossings fail (run record
`runs/r08_routed.rst`, section 6). Structure and crossings failed on
missing entries of the configuration, which commit a2717e9 adds; both
pass on that netlist with them. The worst setup path, at global routing
and in the sign-off run, runs through the instruction buffer's heads, and
commit 08df33d changes the heads and the aligner's end search for it (run r09,
`runs/r09_head_path.rst`): placed, setup went from -38.9 to -9.1 ps, and
after the tree from -96.1 to -69.3 ps (TNS -65.6 to -30.6 ns). Commit
08df33d has not yet been routed, so no whole run exists of the repository's
RTL, and freeze waits for it.

The table gives each target of the specification against the latest
measured figure, with the run and commit that produced it. Open items stand
in `signoff/pending`. Figures marked "sign-off" come from the sign-off
command; the others from the flow's reports and the project's own scripts.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, 08df33d | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | `+test=workload`, 08df33d | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 | `+test=loop`, 08df33d | met |
| Redirect to first dispatch on a hit (`redirect_cycles`) | <= 5 | 4 | all runs, 08df33d | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `make depth`, 08df33d | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (90%), 19 of 20 (95%) | sign-off `mutants`, 08df33d | met; 20 equivalent, 25, 30 and 102 want a stated rule |
| Line and branch coverage | 90% | 99.4% of lines, 99.0% of branches | sign-off `coverage`, 08df33d | met |
| Placed setup WNS at SS, `func`, ideal clocks | >= -55 ps for the trial netlist | -9.1 ps (TNS -0.4 ns) | r09b, 08df33d | met |
| Setup after the clock tree and repair, SS | >= 0 | -69.3 ps (TNS -30.6 ns), flow SDC, placement parasitics | r09b, 08df33d | open |
| Global routing overflow | 0 | 7 after 30 iterations (M4 1, M6 6, at x = 28 um) in the flow; none flagged with M4 0.10 and M6 0 held back (probe outside the flow, now the flow's setting); 0 on e47d729 | r09b, 08df33d; r08b, e47d729 | open on 08df33d until the flow confirms it |
| Detailed routing | no violation | 0 after 6 passes (27,113 after the first) | r08b, e47d729 | met on e47d729 |
| Routing, DRC and LVS of the GDS | pass | pass (sign-off `routing`, `drc`, `lvs`; no device LVS deck for ASAP7) | sign-off, r08b, e47d729 | met on e47d729 |
| Setup, routed, SS | >= 0 | -150.6 ps, 2,202 endpoints, TNS -103 ns (`func`); met at TT and FF and in `shift` | sign-off `slack`, r08b, e47d729 | open |
| Hold, routed | >= 0 | -25.1, -33.9, -40.7 ps at SS, TT, FF (18, 31, 90 endpoints; the worst a scan input in the buffer's ring) | sign-off `slack`, r08b, e47d729 | open |
| Slew and capacitance | within limits | 491 pins over slew at SS (scan inputs up to 1,055 ps), 3 over capacitance | sign-off `electrical`, r08b, e47d729 | open |
| Clock slew at the register clock pins | <= 60 ps | 128.2 ps worst at TT (a leaf of the first head register's subtree), 24 of 8,145 pins over | sign-off `clocks`, r08b, e47d729 | open |
| Power virus at SS (`+test=virus`) | reported | 81.7 mW | sign-off `power`, r08b, e47d729 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 4.49% VDD, 2.75% VSS at 81.7 mW (`+test=virus`, SS), in rows next to the macros and the core edge | sign-off `ir`, r08b, e47d729 | open |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r08b, e47d729 | met on e47d729 |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | -33.6 to +0.3 ps at SS, 2 of 11 beyond (low data macros); within 30 ps at FF | clock report on 6_final, r08b, e47d729 | open |
| Clock skew at the registers, `core_clk` (own script) | reported | 94.1 ps at SS (335.5 to 429.6 ps), 79.4 ps at FF | clock report on 6_final, r08b, e47d729 | reported |
| SLVT share of cells (own script) | <= 28% | 17.9% of 56,709 cells | clock report on 6_final, r08b, e47d729 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 48.0% (scan netlist in the pinned core), 51.9% routed | r08b, e47d729 | met |
| Placed cells | about 48,000 | 54,706 at depth 8 | r05, e47d729 | open, see below |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `make reset-4state`, 08df33d | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,145 flops | `scripts/scan_shift.sh` on 6_final.v, r08b, e47d729 | met on e47d729 |

Every timing and power figure rests on the platform's fake SRAM views, which
have a typical corner only, so each is an estimate.

The outline is pinned at what the 48% rule gives for commit e47d729: a core
of 125.064 x 200.340 um inside a die of 127.224 x 202.500 um (25,763 um2),
from 7,436 um2 of standard cells in the scan netlist and 9,562 um2 of macros.
It is to be stated as a locked goal at freeze.

`IBUF_DEPTH` is 8. The placed design is 54,706 cells (run r05), 14% over the
48,000-cell estimate, after the second timing round split the buffer into two
head registers and a ring. No logic was added or removed to reach a size.

Open work, in order: the whole pass of commit 08df33d to GDS, with the slew
repair after the scan stitch (commit 1f5668d) and the new global-routing
reserve (commit 61281a7), neither yet run; chains stitched after the tree
without die-long hops; a hold ECO that reroutes only the nets it changes;
M6 over the rows next to the macros, or no cells there, for the IR drop;
setup at the buffer's head and ring registers and the early clock of the
gated branches; clock slew at the large gated subtrees and the SRAM clock
pins of the low data macros; then the whole sign-off run of 08df33d and
RTL freeze; the hand-off views (`make views`, written and not yet run).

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
| `make eco` | scripted hold ECO on the routed database, written as the flow variant `eco` (run once on r08b and stopped in its routing; runs/r08_routed.rst section 8) |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency and skew, SRAM clock pins on the final database |
| `make views` | GDS, abstract LEF, Liberty at each corner, netlist, parasitics and constraints under `build/views` |
| `make ir-maps`, `make layout-picture` | drop maps of both rails from the sign-off run's IR check, and a picture of the GDS (both scripts run on r08b; the README's picture is the flow's own) |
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
