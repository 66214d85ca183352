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

<img src="runs/pictures/r16_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r16)">

*Routed design in the frozen outline (run r16): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off**. The RTL is that of commit **d292b71**:
after the freeze of 08df33d the instruction buffer and the aligner changed
once (c362f37), with the sign-off path of run r12 as the report reason
(design review, P1), and the fill addresses and the buffer count once more
(d292b71), with the setup misses of run r14 as the report reason (design
review, S1 and S2). The outline is the frozen one: a core of
**126.360 x 201.960 um** (25,519.7 um2) inside a die of
**128.520 x 204.120 um** (26,233.5 um2), long side north-south, which the
locked limits hold as a goal.

Run r16 (`runs/r16_restitch.rst`) is the recorded run. `make signoff
FLOW_CORES=12 CORES=14` rebuilt every stage from a clean checkout of commit
dafd981 (flow and ECO of commit **d88e0f3**) with an empty `build/`, on a
new machine: about six hours to the ECO's database and its views, at 12
threads. The views
were then committed (44b83fa), and the whole sign-off run on the ECO's
database (`signoff run signoff/ifu.toml --record`, every check, modes
`func` and `shift`, corners SS, TT and FF) gave
**SIGNOFF OPEN, 28 checks pass; open: slack** (not applicable: frozen,
antenna, levels, faults, record). Setup misses by 8.4 ps at
three endpoints, the one open class, in `signoff/pending` with its figure
and cause. `runs/signoff.csv` holds the run's figures. The `make signoff`
run itself was stopped after its views, since its own sign-off run would
have compared the views of r14 that were then committed; its remaining
steps (sign-off run, views check, clock report, scan shift, reset and depth
simulations, IR maps and pictures) were run one by one on the same
database, as the table names.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r16, d292b71 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r16, d292b71 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over nine loops | sign-off, `+test=loop`, r16, d292b71 | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_max_redirect_cycles` 5) | sign-off, all runs, r16, d292b71 | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `scripts/ibuf_depth.sh`, r16, d292b71 | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 (one proved equivalent) | sign-off `mutants`, r16, d292b71 | met |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, r16, d292b71 | met |
| Placed setup at SS, ideal clocks | >= 0 | +1.1 ps, TNS 0 (r13: +2.0 ps, r12: -38.5 ps) | r16, d292b71 | met |
| Buffer read loop at placement | +150 ps (review aim) | +72.2 ps on the aligner loop class; +1.1 ps worst of all classes | r16, d292b71 | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 51.1 ps at SS, 33.9 ps at FF over 7,511 registers (88.6 ps at SS over every register, with the groups); r14: 53.4 ps | clock report on 6_final, r16, d88e0f3 | met |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +30.7 ps, loop head +57.7 ps after the other registers' mean at SS; 52.5 and 51.1 ps with their cells taken back | clock report on 6_final, r16, d88e0f3 | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond; worst +13.7 ps at SS, -8.8 ps at FF (target +10 ps) | clock report on 6_final, r16, d88e0f3 | met |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 29.5 ps worst (`u_fetch_addr/commit_pc[2]`), 0 of 2,216 over | sign-off `clocks`, r16, d88e0f3 | met |
| Global routing overflow | 0 | 0 | r16, d88e0f3 | met |
| Detailed routing | no violation | 0 after 7 passes, 86.5 min at 12 threads; the ECO's incremental routing ends at 0 | r16, d88e0f3 | met |
| Setup, routed, SS | >= 0 | -8.4 ps, 3 endpoints, TNS -0.018 ns (`func`; TT +114.3 ps, FF +161.5 ps); r14 -18.8 ps at 6 endpoints, r13 -34.5 ps at 20, r12 -59.7 ps at 1,157 | sign-off `slack`, r16, d88e0f3 | open |
| Hold, routed | >= 0 | +5.7 ps at FF, +11.4 ps at TT, +15.8 ps at SS, in `func` and `shift` | sign-off `slack`, r16, d88e0f3 | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF (worst 291.6 ps at SS against 320); no capacitance miss | sign-off `electrical`, r16, d88e0f3 | met |
| Clock slew at the register clock pins | <= 60 ps | 36.7 ps worst at TT, no pin over | sign-off `clocks`, r16, d88e0f3 | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r16 | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items; r15 failed the first two, design review S4) | sign-off, r16, d88e0f3 | met |
| Power virus at SS (`+test=virus`) | reported | 78.9 mW | sign-off `power`, r16 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.19% VDD, 2.10% VSS (13.8 and 13.3 mV, worst beside the bimodal counter macro at (90.4, 185.4) um) | sign-off `ir`, r16; maps `runs/pictures/r16_ir_VDD.png`, `r16_ir_VSS.png` | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.32% VDD, 2.77% VSS (4.15% and 3.46% at 1.25x); after: 2.18% and 2.26% (2.72% and 2.83%) | `scripts/ir_compare.tcl`, r13, 78a53a0 (not made again on r16); maps `runs/pictures/r13_ir_before_VDD.png`, `r13_ir_before_VSS.png`, `r13_ir_after_VDD.png`, `r13_ir_after_VSS.png` | met after the fixes |
| SLVT share of cells (own script) | <= 28% | 17.4% of 58,532 cells | clock report on 6_final, r16 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 52.2% at sign-off, in the frozen outline (r13: 46.4% after placement) | r16 | met |
| Placed cells | estimate, about 57,400 | 58,532 at sign-off (r13: 50,521 standard cells after placement); breakdown by unit in the specification, section 8.1 | r13, r16 | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, r16, d292b71 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,304 flops | `scripts/scan_shift.sh` on 6_final.v, r16 | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS, 7,696 slacks at each corner | `make views-check`, r16 | met |

Open work:

- **Setup, -8.4 ps at three endpoints** (row in `signoff/pending`, run r16).
  Two misses are on the read position loop of the instruction buffer
  (`u_ibuf/read_at[129]` to `read_at[57]` and `read_at[2]`, about 970 ps of
  logic through the aligner): its capture clock arrives 39 ps before its
  launch clock, because the two leaves hang on different halves of the
  register trunk and the balance at global route put two delay cells on the
  launch leaf. The third is `redirect_valid` to a fetch address gate
  (-3.0 ps). Attempts: the ECO of r14, the redirect RTL of d292b71 (the
  fill and count misses of r14 are met) and the ECO of r16. Next: a balance
  at global route that leaves the launch leaves of setup-critical register
  paths early.
- **Clock decisions at the ECO.** The useful-skew groups and the capture
  leaves are set in the routed ECO on the extraction, not at global route as
  the plan asks of clock decisions; the balance stage should take them in
  the next full run, together with the launch-leaf rule above.
- **IR before and after on r16.** The comparison of the grid with and
  without the hot-spot fixes (`make ir-compare`) was made on r13's tree
  database and not again on r16.
- **Hot-spot straps.** The hot-spot section of the grid builds one of its
  four added M8 straps (found by review, not fixed).
- **Cache replacement** keeps the FP used last, not the least recently used
  one (interface specification, section 3.5).
- **Repeated code.** The legalization and routing steps of `flow/eco.tcl`
  stand again in `flow/eco_extracted.tcl`. They were not factored, so that
  the committed scripts are the ones that built the signed database.

**Release 1.0 is not made.** The release bar, SIGNOFF PASS with
`--release`, is not met while setup is open, so no `--release` run was
made. `make signoff` rebuilt the database from a clean checkout twice: on
523cce9 (run r15, about 45 minutes up to the clock tree and 207 minutes
from the balance on), and on dafd981 (run r16, about six hours to the
views on a slower machine: detailed routing 86.5 minutes and the ECO about
two hours, at 12 threads).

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
