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

<img src="runs/pictures/r21_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r21)">

*Routed design in the frozen outline (run r21): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off** on its current RTL. The RTL is that of
commit **d02f63c**, which mends six faults found at the ports (design
review, section 7, U1 to U6), and it was laid out once from an empty
`build/` in run r21 (`runs/r21_port_fixes.rst`), with the flow and ECO of
commit **2d0d5e7**. On the views committed in d242abe, `signoff run
signoff/ifu.toml -j 12 -D flow=build/flow_eco` gave **SIGNOFF FAIL, 27
checks pass**, with three checks failing, each now a row of
`signoff/pending`:

- `slack`: setup **-45.5 ps at SS** at 13 of 17,803 endpoints (TNS
  0.186 ns), from the counter file and the loop registers into the cache
  SRAM addresses (excerpt `runs/excerpts/r21_signoff.txt`). The ECO aligns
  the SRAM clock pins to the register mean before its leaf balance, which
  then delayed 524 leaves and raised the mean, so the pins end 8 to 24 ps
  early of it instead of 10 ps late. Hold meets (+4.9 ps at FF).
- `clocks`: four scan chain ends in the loop head's useful-skew group lie
  up to 150.5 ps from the register mean, against 55.5 ps for port
  registers. Run r21 raised that group to 160 ps to meet the head gate
  enable from `redirect_valid`.
- `record`: the recorded figures are still those of run r20a.

The project's own views check also fails on the new path from `rst_n` to
`axi_arvalid` (U6), whose view slack differs from the block's. Every other
check passes, among them the bench (12 of 12 runs), mutants, coverage,
gate-level simulation, equivalence, routing, DRC, LVS, power and IR. The
outline is the frozen one: a core of **126.360 x 201.960 um** (25,519.7
um2) inside a die of **128.520 x 204.120 um** (26,233.5 um2), long side
north-south, which the locked limits hold as a goal.

The next run moves the ECO's SRAM clock alignment after its leaf balance
and keeps the scan chain ends out of the head group; neither was run here.

**Release 1.0 is commit e18a7dc** (tag `v1.0`, run r17, `signoff run
--release` SIGNOFF PASS with 30 checks). It carries the RTL of d292b71 and
so the six faults of U1 to U6. Run r20a signed off the flow of c101110 on
the same RTL (SIGNOFF PASS, 29 checks, setup +9.2 ps, hold +6.2 ps). A
clean rebuild that repeats a signed database's views has not been shown
(runs r18 to r20). No script or patch of an earlier ECO is left outside
the flow: the clock ECO and the stage on its extraction are stages of
`make eco` and ran on the new layout.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r21, d02f63c | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r21, d02f63c | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over nine loops | sign-off, `+test=loop`, r21, d02f63c | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_redirect_cycles` 4 in the workload) | sign-off, all runs, r21, d02f63c | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `scripts/ibuf_depth.sh`, d02f63c | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 | sign-off `mutants`, r21, d02f63c | met |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, r21, d02f63c | met |
| Placed setup at SS, ideal clocks | >= 0 | -1.7 ps, TNS -2.6 ps (r20: +1.1 ps) | r21, d02f63c | missed at placement |
| Buffer read loop at placement | +150 ps (review aim) | +128.7 ps on the aligner loop class (r20: +72.2 ps) | r21, d02f63c | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 53.9 ps at SS, 39.6 ps at FF over 7,514 registers (177.8 ps at SS over every register, with the groups) | clock report on 6_final, r21, 2d0d5e7 | met |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +56.8 ps, loop head +147.6 ps after the other registers' mean at SS; 53.9 ps with their cells taken back | clock report on 6_final, r21, 2d0d5e7 | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond; worst -24.0 ps at SS, -19.3 ps at FF (target +10 ps) | clock report on 6_final, r21, 2d0d5e7 | met, early of target |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 150.5 ps worst at SS (`u_loop_buffer/head_data[188]`), 4 of 2,221 over | sign-off `clocks`, r21, 2d0d5e7 | missed (pending) |
| Global routing overflow | 0 | 0 (772,499 um) | r21, 2d0d5e7 | met |
| Detailed routing | no violation | 0 after 7 passes, 46.4 min at 12 threads; both incremental routings of the ECO end at 0 | r21, 2d0d5e7 | met |
| Setup, routed, SS | >= 0 | -45.5 ps at 13 endpoints, TNS -0.186 ns (`func`; TT +59.0 ps, FF +104.5 ps) | sign-off `slack`, r21, 2d0d5e7 | missed (pending) |
| Hold, routed | >= 0 | +4.9 ps at FF, +8.5 ps at TT, +15.3 ps at SS, in `func` and `shift` | sign-off `slack`, r21, 2d0d5e7 | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF | sign-off `electrical`, r21, 2d0d5e7 | met |
| Clock slew at the register clock pins | <= 60 ps | 41.9 ps worst at SS (own clock report), no pin over | sign-off `clocks`, r21, 2d0d5e7 | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r21 | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r21, 2d0d5e7 | met |
| Power virus at SS (`+test=virus`) | reported | 78.6 mW | sign-off `power`, r21 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.18% VDD (13.7 mV beside the bimodal counter macro), 2.20% VSS (13.9 mV at an SRAM clock buffer, (85.7, 200.3) um) | sign-off `ir`, r21; maps `runs/pictures/r21_ir_VDD.png`, `r21_ir_VSS.png` | met |
| Virus with the fill path, static IR (own script) | <= 2.4% | 80.27 mW superposed (78.02 mW for the virus run alone, -0.7% against the sign-off figure); 2.20% VDD, 2.22% VSS (13.85 and 13.96 mV); the fill run streams 0.5 beats a cycle | `make virus-fill`, r21, 2d0d5e7 | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.19% VDD, 2.94% VSS; after: 2.18% and 2.10% | `make ir-compare` on the tree database of r16 (RTL of d292b71), not rerun on r21; maps `runs/pictures/r16_ir_before_VDD.png`, `r16_ir_before_VSS.png`, `r16_ir_after_VDD.png`, `r16_ir_after_VSS.png` | met on r16 |
| SLVT share of cells (own script) | <= 28% | 16.7% of 59,511 cells (212 swapped by the ECO's threshold swap) | clock report on 6_final, r21, 2d0d5e7 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 52.7% at sign-off, in the frozen outline | r21 | met |
| Placed cells | estimate, about 57,400 | 59,511 at sign-off; breakdown by unit in the specification, section 8.1 | r21 | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, d02f63c | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,305 flops | `scripts/scan_shift.sh` on 6_final.v, r21, 2d0d5e7 | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK FAIL (2): the `rst_n` setup slack of the views against the block's, +427.5 ps at SS and +249.3 ps at FF | `make views-check`, r21, 2d0d5e7 | missed (pending) |

Open work besides the pending rows:

- **Power virus with the fill path.** The fill unit idles while the loop
  buffer replays, so `make virus-fill` adds the fill path's activity from
  `+test=fill` to the virus, instance by instance (specification, section
  10.1), and meets 2.4% on run r21 (table). The fill streams at 0.5 beats a
  cycle, the most that two reads in flight allow; the full AXI rate of a
  beat a cycle cannot be reached by the design.
- **Launch leaves at global route** (design review, T2), and the clock
  decisions of the ECO taken at global route instead.
- **Buffer read loop at placement**: the review's aim of +150 ps on the
  aligner loop reads +128.7 ps (r21).
- **Hot-spot straps**: the hot-spot section of the grid builds one of its
  four added M8 straps.
- **IR before and after the hot-spot fixes** was last measured on the tree
  database of r16 (RTL of d292b71), not on r21.
- **Cache replacement** keeps the FP used last, not the least recently used
  one (interface specification, section 3.5).
- **Loop replay at `IBUF_DEPTH` 4**: a 65-FP loop replays at 0.990 EP a
  cycle at depth 4, on d292b71 and d02f63c alike; the stated 1.000 holds at
  the design's depth of 8.
- **Target-buffer forms**: a core that gives the two forms of an end at
  halfword 14 of a header FP for one exit pays one realign the first time,
  after which the entry in the next-FP form is cleared (U2). The head copy's
  `dispatch_pred_hit` is captured once per loop, so paired head copies give
  0 after an entry for the head FP is written later.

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
