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

<img src="runs/pictures/r17_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r17)">

*Routed design in the frozen outline (run r17): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **signed off** and released as **1.0** (commit e18a7dc,
below): the whole sign-off run of run r17 on its
routed database gives **SIGNOFF PASS, 29 checks pass** (not applicable:
frozen, antenna, levels, faults, record), with an empty pending list. The
RTL is that of commit **d292b71**: after the freeze of 08df33d the
instruction buffer and the aligner changed once (c362f37), with the
sign-off path of run r12 as the report reason (design review, P1), and the
fill addresses and the buffer count once more (d292b71), with the setup
misses of run r14 as the report reason (design review, S1 and S2). The
outline is the frozen one: a core of **126.360 x 201.960 um** (25,519.7
um2) inside a die of **128.520 x 204.120 um** (26,233.5 um2), long side
north-south, which the locked limits hold as a goal.

Run r17 (`runs/r17_vt_swap.rst`) is the recorded run. Its flow and ECO
are those of commit **361392d**: the stage on the extraction of the clock
ECO's routes now repairs setup by threshold swap, moving 66 LVT cells on
the paths below 10 ps to their SLVT twins, which have the same footprint
and pins, so no wire changes (design review, T1). Every stage up to the
final one is that of run r16, which `make signoff FLOW_CORES=12 CORES=14`
rebuilt from a clean checkout of dafd981 with an empty `build/`; those
stages' inputs are identical in content at 361392d, so the flow's stamps
kept them, and `make eco` ran the clock ECO and the new stage again at 12
threads (2 hours 34 minutes). The views were committed (246db65), and
`signoff run signoff/ifu.toml --record -D flow=build/flow_eco` (every
check, modes `func` and `shift`, corners SS, TT and FF, 40 minutes) ran on
that commit; `runs/signoff.csv` holds its figures. The project's own
scripts were run one by one on the same database, as the table names.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r17, d292b71 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r17, d292b71 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over nine loops | sign-off, `+test=loop`, r17, d292b71 | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_max_redirect_cycles` 5) | sign-off, all runs, r17, d292b71 | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `scripts/ibuf_depth.sh`, r17, d292b71 | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 (one proved equivalent) | sign-off `mutants`, r17, d292b71 | met |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, r17, d292b71 | met |
| Placed setup at SS, ideal clocks | >= 0 | +1.1 ps, TNS 0 (r13: +2.0 ps, r12: -38.5 ps) | r16 (shared by r17), d292b71 | met |
| Buffer read loop at placement | +150 ps (review aim) | +72.2 ps on the aligner loop class; +1.1 ps worst of all classes | r16 (shared by r17), d292b71 | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 51.1 ps at SS, 33.9 ps at FF over 7,511 registers (88.6 ps at SS over every register, with the groups); r14: 53.4 ps | clock report on 6_final, r17, 361392d | met |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +26.7 ps, loop head +57.8 ps after the other registers' mean at SS; 56.7 and 51.1 ps with their cells taken back | clock report on 6_final, r17, 361392d | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond; worst +13.9 ps at SS, -8.7 ps at FF (target +10 ps) | clock report on 6_final, r17, 361392d | met |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 29.8 ps worst (`u_fetch_addr/commit_pc[2]`), 0 of 2,216 over | sign-off `clocks`, r17, 361392d | met |
| Global routing overflow | 0 | 0 | r16 (shared by r17), d88e0f3 | met |
| Detailed routing | no violation | 0 after 7 passes, 86.5 min at 12 threads (r16, shared by r17); both incremental routings of the ECO end at 0 | r17, 361392d | met |
| Setup, routed, SS | >= 0 | +10.7 ps, TNS 0 (`func`; TT +117.9 ps, FF +161.5 ps); r16 -8.4 ps at 3 endpoints, r14 -18.8 ps at 6, r13 -34.5 ps at 20, r12 -59.7 ps at 1,157 | sign-off `slack`, r17, 361392d | met |
| Hold, routed | >= 0 | +5.7 ps at FF, +10.3 ps at TT, +16.5 ps at SS, in `func` and `shift` | sign-off `slack`, r17, 361392d | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF (worst 291.6 ps at SS against 320); no capacitance miss | sign-off `electrical`, r17, 361392d | met |
| Clock slew at the register clock pins | <= 60 ps | 36.7 ps worst at TT, no pin over | sign-off `clocks`, r17, 361392d | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r17 | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items; r15 failed the first two, design review S4) | sign-off, r17, 361392d | met |
| Power virus at SS (`+test=virus`) | reported | 78.9 mW | sign-off `power`, r17 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.19% VDD, 2.10% VSS (13.8 and 13.3 mV, worst beside the bimodal counter macro at (90.4, 185.4) um) | sign-off `ir`, r17; maps `runs/pictures/r17_ir_VDD.png`, `r17_ir_VSS.png` | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.19% VDD, 2.94% VSS (3.98% and 3.67% at 1.25x), worst at the west edge beside the way-select channel and the load-return bank; after: 2.18% and 2.10% (2.73% and 2.63%), worst at the bimodal counter macro (r13: 3.32% and 2.77% before, 2.18% and 2.26% after) | `make ir-compare` on the tree database of r16, which r17 shares, 361392d; maps `runs/pictures/r16_ir_before_VDD.png`, `r16_ir_before_VSS.png`, `r16_ir_after_VDD.png`, `r16_ir_after_VSS.png` | met after the fixes |
| SLVT share of cells (own script) | <= 28% | 17.5% of 58,531 cells (66 swapped by the ECO's threshold swap) | clock report on 6_final, r17, 361392d | met |
| Utilization, cells over core less macros | 48% at the floorplan | 52.2% at sign-off, in the frozen outline (r13: 46.4% after placement) | r17 | met |
| Placed cells | estimate, about 57,400 | 58,531 at sign-off (r13: 50,521 standard cells after placement); breakdown by unit in the specification, section 8.1 | r13, r17 | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, r17, d292b71 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,304 flops | `scripts/scan_shift.sh` on 6_final.v, r17, 361392d | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS, 7,696 slacks at each corner | `make views-check`, r17, 361392d | met |

Open work (none of it is a sign-off row):

- **Launch leaves at global route** (design review, T2). The balance at
  global route put two delay cells on a leaf that launches the read
  position loop, whose capture clock then arrives 39 ps before its launch
  clock. Run r17 meets those paths by threshold swap, with the skew left as
  it is. The balance should keep the launch leaves of setup-critical
  register paths early; that needs the tree stage and every later one
  again.
- **Clock decisions at the ECO.** The useful-skew groups and the capture
  leaves are set in the routed ECO on the extraction, not at global route as
  the plan asks of clock decisions; the balance stage should take them in
  the next full run, together with the launch-leaf rule above.
- **Buffer read loop at placement.** The review's aim of +150 ps on the
  aligner loop class reads +72.2 ps (r16); setup meets at sign-off.
- **Hot-spot straps.** The hot-spot section of the grid builds one of its
  four added M8 straps (found by review, not fixed).
- **Cache replacement** keeps the FP used last, not the least recently used
  one (interface specification, section 3.5).
- **Repeatable databases** (runs r18 to r20). The tree stage's setup
  repair gives the same cells and nets other database ids from one process
  to the next, and detailed routing follows the ids
  (`runs/r19_repeatability.rst`), so r18's clean rebuild did not match the
  committed views. Since commits 3557040 and c101110 the balanced tree
  database is written as DEF and read into a new database whose ids follow
  the DEF alone (`flow/renumber.tcl`), with what DEF does not carry put
  back and checked; `make renumber-test` shows the mechanism and its checks
  failing on broken inputs. In run r20 (`runs/r20_renumbered.rst`) two
  builds of c101110, one in the checkout and one in a fresh clone, got
  tree databases with different ids and renumbered databases equal to the
  byte; their global-routing stages then gave the same ids, DEF, route
  guides and reports (three clock buffers' pin access points took other
  ids, which the detailed router, building its own pin access, did not
  follow in the first pass's test). Still to do: a whole pass of
  `make signoff` with its views committed, and a clean rebuild that gives
  the same views.
- **Flow changes since r17**, first run in r20: the ECO's routing steps
  shared in `flow/eco_route.tcl` (both ECO stages routed to no violation),
  the threshold swap's stop reason (r20a: "no path below 10.0 ps" after 34
  cells), content stamps on the two ECO stages, and the project scripts
  beside `make signoff` (the RTL scripts ran beside the flow; the layout
  scripts ran by hand beside the recorded sign-off run).

**Release 1.0 is commit e18a7dc** (tag `v1.0`). On it, `signoff run
signoff/ifu.toml --release -D flow=build/flow_eco` gave **SIGNOFF PASS, 30
checks pass** (the record check included; not applicable: frozen, antenna,
levels, faults) in 51 minutes at 9 jobs (excerpt
`runs/excerpts/r17_release.txt`). One part of the release bar is **not
met**: `make signoff FLOW_CORES=12 CORES=14` from a clean checkout of
e18a7dc with an empty `build/` (run r18, `runs/r18_clean_rebuild.rst`,
7 hours 1 minute on this machine) rebuilt a database that passes every timing,
power, IR, routing, equivalence and simulation check (setup +9.3 ps at SS,
hold +6.3 ps at FF), but its verdict is **SIGNOFF FAIL** (28 checks pass) on one check,
`rebuilt`: the committed views are those of r17, and the rebuilt
database's differ. Every stage up to global routing repeats r16 and r17
(identical route guides), but the global-routing stage's database orders
two repair buffers differently in the supply nets, and detailed routing
from there gives other wires, other hold buffers and so other Liberty and
SDC values. Run r19 traced the two buffers' different order to their
database ids, which the tree stage assigns differently from run to run
(open work above); the flow does not yet repeat a database exactly from a
clean checkout.

**The flow at the head of main is signed off by run r20a** (flow of
commit c101110, with database ids from the DEF before routing, above; its
views committed in ae29ca6): `signoff run signoff/ifu.toml --record -j 14
-D flow=build/flow_eco` gave **SIGNOFF PASS, 29 checks pass** (not
applicable: frozen, antenna, levels, faults, record) in 18 minutes, with
setup +9.2 ps at SS and hold +6.2 ps at FF (excerpt
`runs/excerpts/r20_signoff.txt`; `runs/signoff.csv` holds its figures).
The project's scripts passed on the same database: views check, clock
report (register skew 52.6 ps at SS and 35.2 ps at FF outside the
useful-skew groups, SRAM clock pins worst +14.4 ps at SS and +6.9 ps at
FF, SLVT 17.5% of 58,516 cells, utilization 52.2%), scan shift through 8
chains (8,304 flops), four-state reset and the depths 4 to 8 (0.997 each).
The rebuild was from an empty `build/` on a new machine, in stages
(`make place`, `make cts`, `make signoff`, the last sign-off run and the
layout scripts again by hand once the views were committed; record
`runs/r20_renumbered.rst`). The table below still gives r17's figures,
those of release 1.0. Not yet shown: a clean rebuild of this commit that
gives the same views, which would meet the release bar.

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and OpenROAD. CI installs the Debian
packages it uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, flow through detailed placement, early sign-off, the floorplan check and the renumbering test |
| `make bench`, `make function` | the twelve bench runs on the RTL; with coverage and mutants. The goals, which include the die area, are judged by the whole sign-off only |
| `make place`, `make final` | the flow under `build/flow`, to placement or to GDS; a stage reruns when the content of its inputs changes |
| `make balance` | the clock balance on global routes between the tree and routing (part of `make final`) |
| `make eco` | scripted ECO on the routed database in `build/flow_eco`: SRAM clock check, leaf balance, useful-skew groups, capture leaves, slew, setup and hold repair, incremental routing, then slew, setup by threshold swap (LVT cells to their SLVT twins) and hold again on the extraction of its routes; like the flow's stages, each of its two stages keeps its results while the content of its inputs is unchanged |
| `make signoff` | the flow to GDS, the ECO, the views, the whole sign-off run on the ECO's database and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency, skew by clock gate and by useful-skew group, SRAM clock pins on the final database |
| `make views`, `make views-check` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner, pin order under `build/views`; the read-back check of LEF and Liberty against the block's own port timing |
| `make ir-compare` | the grid and tree without the hot-spot straps (`IFU_IR_FIXES=0`) from the same netlist, and the static drop of both rails with and without the fixes |
| `make virus-fill` | the virus and `+test=fill` runs on the final netlist, each instance at the greater of its two powers with the SRAM power on top, and the static drop of both rails at that power with a sign-off run's layer resistances; fails over 2.4% (`tests/virus_fill/run.sh` shows its failing cases) |
| `make ir-maps`, `make layout-picture` | drop maps from a sign-off run's IR check; the flow's picture of the GDS and the README picture |
| `make depth` | the sustained workload at `IBUF_DEPTH` 4 to 8 |
| `make reset-4state` | four-state reset simulation in Icarus |
| `make scan-shift` | shift simulation through every scan chain of the final netlist |
| `make renumber-test` | the renumbering of `flow/renumber.tcl` on two copies of the placement with the same DEF and other ids, and its checks failing on broken inputs |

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
