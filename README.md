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

<img src="runs/pictures/r14_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r14)">

*Routed design in the frozen outline (run r14): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off**. The RTL is that of commit **c362f37**:
after the freeze of 08df33d the instruction buffer and the aligner changed
once, with the sign-off path of run r12 (`u_ibuf/head_a[66]` to
`u_ibuf/head_b[9]`, -59.7 ps) as the report reason (design review, P1).
The outline is the frozen one: a core of **126.360 x 201.960 um**
(25,519.7 um2) inside a die of **128.520 x 204.120 um** (26,233.5 um2),
long side north-south, which the locked limits hold as a goal. The RTL
places 50,521 standard cells at 46.4% of the core less macros.

Run r13 (`runs/r13_closure.rst`) took this RTL through placement, the clock
tree, a clock balance on global routes and global and detailed routing with
the flow of commit 78a53a0. Run r14 (`runs/r14_eco.rst`) keeps that routed
database and replaces the ECO on it: useful skew at the clock gates whose
enables missed, delays on the early leaves of setup misses, setup repair
with buffering, hold repair with a margin for the cells that have no
extracted parasitics yet, and a second stage that repairs slew and hold on
the extraction of the first one's routes. The whole sign-off run on the
ECO's database (`signoff run signoff/ifu.toml --record`, every check, modes
`func` and `shift`, corners SS, TT and FF) gave
**SIGNOFF OPEN, 28 checks pass; open: slack**. Setup is the one open class, in `signoff/pending` with
its figure. `runs/signoff.csv` holds the run's figures. The flow and the
ECO are those of commit **df7cd33**.

Since r14 the RTL changed once more, in commit **d292b71**: the fill
addresses and the buffer count take the redirect at their data inputs
rather than at clock-gate enables, with the r14 setup misses as the report
reason (design review, S1 and S2). Run r15 (`runs/r15_redirect_rtl.rst`)
rebuilt every stage of that RTL with `make signoff` in a clean clone of
commit 523cce9. Its sign-off run, not recorded, read SIGNOFF FAIL: no path
from `redirect_valid` misses any more, and setup reads -26.5 ps at three
endpoints, but equivalence (601 registers) and gate-level simulation fail,
because the ECO's chain-end restore moved five functional loads of the
tree stage's new last registers to the old ones (design review, S4). Commit
d88e0f3 fixes the restitch at its cause in the tree stage and drops the
restore. Run r16 (`runs/r16_restitch.rst`) rebuilt every stage with it from
a clean checkout of dafd981 on a new machine (`make signoff`, 12 threads):
placement and global routing read as in r15, detailed routing ended with no
violation, and the ECO without the restore read setup -8.4 ps and hold
+5.7 ps on the extraction of its own routes (r14: -17.6 ps on the same
stage). The table's figures stay those of the recorded run r14 on the RTL
of c362f37 until the sign-off run of r16 is recorded.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r14, c362f37 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, c362f37 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over nine loops | sign-off, `+test=loop`, c362f37 | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_max_redirect_cycles` 5) | sign-off, all runs, c362f37 | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `make depth`, c362f37 | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 (one proved equivalent) | sign-off `mutants`, r14, c362f37 | met; 20 and 25 equivalent at the ports (test plan, section 5) |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, r14, c362f37 | met |
| Placed setup at SS, ideal clocks | >= 0 | +2.0 ps, TNS 0 (r12: -38.5 ps) | r13, c362f37 | met |
| Buffer read loop at placement | +150 ps (review aim) | +2.0 ps; the repair stops at zero slack | r13, c362f37 | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 53.4 ps at SS, 41.3 ps at FF over 7,430 registers (95.3 ps at SS over every register, with the groups); r13: 53.6 ps | clock report on 6_final, r14, df7cd33 | met |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +32.2 ps, loop head +64.9 ps, fill addresses +37.8 to +40.9 ps after the other registers' mean at SS; 53.4 to 54.8 ps with their cells taken back | clock report on 6_final, r14, df7cd33 | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond; worst +14.7 ps at SS, -11.3 ps at FF (target +10 ps) | clock report on 6_final, r14, df7cd33 | met |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 37.7 ps worst (a fill line address register), 0 of 2,263 over | sign-off `clocks`, r14, df7cd33 | met |
| Global routing overflow | 0 | 0 (773,548 um) | r13, 78a53a0 | met |
| Detailed routing | no violation | 0 after 8 passes, 49 min at 12 threads (r13); the ECO's incremental routing 3,955, 69, 0 | r13, r14 | met |
| Setup, routed, SS | >= 0 | -18.8 ps, 6 endpoints, TNS -0.044 ns (`func`; TT +104.9 ps, FF +162.2 ps); r13 -34.5 ps at 20 endpoints, r12 -59.7 ps at 1,157 | sign-off `slack`, r14, df7cd33 | open |
| Hold, routed | >= 0 | +4.8 ps at FF, +10.1 ps at TT, +17.3 ps at SS, in `func` and `shift` (r13: -4.8 ps at FF) | sign-off `slack`, r14, df7cd33 | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF (worst 316.5 ps at SS against 320); no capacitance miss (r13: 2 pins, r12: 31, 12 and 40) | sign-off `electrical`, r14, df7cd33 | met |
| Clock slew at the register clock pins | <= 60 ps | 44.7 ps worst at TT, no pin over | sign-off `clocks`, r14, df7cd33 | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r14 | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r14, df7cd33 | met |
| Power virus at SS (`+test=virus`) | reported | 78.8 mW | sign-off `power`, r14 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.25% VDD, 2.32% VSS (worst at a clock buffer of the SRAM pins, 14.6 mV) | sign-off `ir`, r14; maps `runs/pictures/r14_ir_VDD.png`, `r14_ir_VSS.png` | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.32% VDD, 2.77% VSS (4.15% and 3.46% at 1.25x); after: 2.18% and 2.26% (2.72% and 2.83%) | `scripts/ir_compare.tcl`, r13, 78a53a0; maps `runs/pictures/r13_ir_before_VDD.png`, `r13_ir_before_VSS.png`, `r13_ir_after_VDD.png`, `r13_ir_after_VSS.png` | met after the fixes |
| SLVT share of cells (own script) | <= 28% | 18.0% of 58,993 cells | clock report on 6_final, r14 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 46.4% after placement, 52.5% at sign-off, in the frozen outline | r13, r14 | met |
| Placed cells | estimate, about 57,400 | 50,521 standard cells after placement, 58,993 at sign-off; breakdown by unit in the specification, section 8.1 | r13, r14, c362f37 | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `make reset-4state`, c362f37 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,304 flops | `scripts/scan_shift.sh` on 6_final.v, r14 | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS, 7,696 slacks at each corner | `make views-check`, r14 | met |

Open work:

- **Setup, -18.8 ps at six endpoints** (row in `signoff/pending`, run r14).
  The worst misses ran from `redirect_valid` into the fill address gates
  and the buffer count. Three attempts in the ECO of r14 (useful skew on the
  gates, setup repair with buffering, delays on early capture leaves) took
  the miss from -34.5 ps at 20 endpoints to this figure; the RTL of
  d292b71 then removed the redirect from those enables, and in r15 no
  redirect path misses. The r15 figure (-26.5 ps) is a route of the
  restore fault below, not a limit of the design.
- **Sign-off of the RTL of d292b71.** Run r16 is to take the rebuilt routed
  database through the ECO without the restore, the views and a recorded
  whole sign-off run. Until then the views in `views/` and the recorded
  figures are those of r14.
- **Clock decisions at the ECO.** The useful-skew groups and the capture
  leaves are set in the routed ECO on the extraction, not at global route as
  the plan asks of clock decisions; the balance stage should take them in
  the next full run.
- **Hot-spot straps.** The hot-spot section of the grid builds one of its
  four added M8 straps (found by review, not fixed).
- **Cache replacement** keeps the FP used last, not the least recently used
  one (interface specification, section 3.5).
- **Repeated code.** The legalization and routing steps of `flow/eco.tcl`
  stand again in `flow/eco_extracted.tcl`. They were not factored, so that
  the committed scripts are the ones that built the signed database.

**Release 1.0 is not made.** The release bar, SIGNOFF PASS with
`--release`, is not met while setup is open. `make signoff` rebuilt the
database from a clean clone once, on commit 523cce9 (run r15: about 45
minutes up to the clock tree and 207 minutes from the balance on, at 12
threads), and read SIGNOFF FAIL for the restore fault named above; the
recorded r14 database was not rebuilt on its own flow (df7cd33).

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and OpenROAD. CI installs the Debian
packages it uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through detailed placement, early sign-off and the floorplan check |
| `make bench`, `make function` | the twelve bench runs on the RTL; with coverage and mutants. The goals, which include the die area, are judged by the whole sign-off only |
| `make place`, `make final` | the flow under `build/flow`, to placement or to GDS; a stage reruns when the content of its inputs changes |
| `make balance` | the clock balance on global routes between the tree and routing (part of `make final`) |
| `make eco` | scripted ECO on the routed database in `build/flow_eco`: SRAM clock check, leaf balance, useful-skew groups, capture leaves, slew, setup and hold repair, incremental routing, then slew and hold again on the extraction of its routes |
| `make signoff` | the flow to GDS, the ECO, the views, the whole sign-off run on the ECO's database and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency, skew by clock gate and by useful-skew group, SRAM clock pins on the final database |
| `make views`, `make views-check` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner, pin order under `build/views`; the read-back check of LEF and Liberty against the block's own port timing |
| `make ir-compare` | the grid and tree without the hot-spot straps (`IFU_IR_FIXES=0`) from the same netlist, and the static drop of both rails with and without the fixes |
| `make ir-maps`, `make layout-picture` | drop maps from a sign-off run's IR check; the flow's picture of the GDS and the README picture |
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
| `views/` | the small hand-off views of the signed database (generated by `make views`) |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `tests/` | inputs of the project's own checks and the cases they are seen to fail on |
| `runs/` | table of runs and their records, pictures and report excerpts |
