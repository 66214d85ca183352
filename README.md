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

<img src="runs/pictures/r22_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r22b)">

*Routed design in the frozen outline (run r22b): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off** on its current RTL. The RTL is that of
commit **d02f63c**, which mends six faults found at the ports (design
review, section 7, U1 to U6). It was laid out from an empty `build/` in
run r21 (`runs/r21_port_fixes.rst`), and run r22 (`runs/r22_eco_repairs.rst`)
is a new ECO on r21's routed database with the flow of commit **457ebbc**:
the SRAM clock pins set by slack after the leaf balance, and no scan chain
starting or ending in a useful-skew group. On the views committed in
29850a4, `signoff run signoff/ifu.toml -j 12 -D flow=build/flow_eco` gave
**SIGNOFF FAIL, 27 checks pass** (run r22b). Once the stale pending row
for port skew is gone, which this run showed to pass (26.9 ps against
55.5 ps), the failures are the rows of `signoff/pending`:

- `slack` setup: **-24.8 ps at SS** at 80 of 17,803 endpoints (TNS
  0.666 ns), from `redirect_valid` into the cache's replacement bits
  (excerpt `runs/excerpts/r22_signoff.txt`). The input budgets count from
  the register nearest the mean, whose clock arrives 71.7 ps after the
  replacement bits' leaf. Setup was missed in three runs with three forms
  of the ECO: r21 -45.5 ps, r22a -12.0 ps (with hold -16.5 ps and the
  clock report failing), r22b -24.8 ps. The stage on the ECO's extraction
  can only swap thresholds, and found no LVT cell left on these paths.
- `slack` hold: **-1.4 ps at FF** on one scan hop between two replacement
  bits, in `func` and `shift`.
- `record`: the recorded figures are still those of run r20a.

Every other check passes, among them port skew, the bench (12 of 12
runs), mutants, coverage, gate-level simulation, equivalence, routing,
DRC, LVS, power and IR. The project's own scripts pass on the same
database: views check, clock report and scan shift. The outline is the
frozen one: a core of **126.360 x 201.960 um** (25,519.7 um2) inside a die
of **128.520 x 204.120 um** (26,233.5 um2), long side north-south, which
the locked limits hold as a goal.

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
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r22b, d02f63c | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r22b, d02f63c | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over nine loops | sign-off, `+test=loop`, r22b, d02f63c | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_redirect_cycles` 4 in the workload) | sign-off, all runs, r22b, d02f63c | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4 to 8 | `scripts/ibuf_depth.sh`, d02f63c | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 | sign-off `mutants`, r22b, d02f63c | met |
| Line and branch coverage | 90% | 99.4% of lines, 98.9% of branches | sign-off `coverage`, r22b, d02f63c | met |
| Placed setup at SS, ideal clocks | >= 0 | -1.7 ps, TNS -2.6 ps (r20: +1.1 ps) | r21, d02f63c | missed at placement |
| Buffer read loop at placement | +150 ps (review aim) | +128.7 ps on the aligner loop class (r20: +72.2 ps) | r21, d02f63c | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 53.2 ps at SS, 39.0 ps at FF over 7,514 registers (174.3 ps at SS over every register, with the groups) | clock report on 6_final, r22b, 457ebbc | met |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +56.6 ps, loop head +143.7 ps after the other registers' mean at SS; 53.2 and 55.0 ps with their cells taken back | clock report on 6_final, r22b, 457ebbc | met |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond; from -26.7 ps (counter file read clock) to +29.6 ps (cache data) at SS, worst +25.8 ps at FF; each set by slack within 25 ps of the mean by the ECO's estimate | clock report on 6_final, r22b, 457ebbc | met |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 26.9 ps worst at SS, 0 of 2,219 over | sign-off `clocks`, r22b, 457ebbc | met |
| Global routing overflow | 0 | 0 (772,499 um) | r21, 2d0d5e7 | met |
| Detailed routing | no violation | 0 after 7 passes, 46.4 min at 12 threads (r21); both incremental routings of the ECO end at 0 (r22b) | r21, r22b, 457ebbc | met |
| Setup, routed, SS | >= 0 | -24.8 ps at 80 endpoints, TNS -0.666 ns (`func`; TT +60.7 ps, FF +95.8 ps); best of three ECO forms -12.0 ps (r22a, which missed hold) | sign-off `slack`, r22b, 457ebbc | missed (pending) |
| Hold, routed | >= 0 | -1.4 ps at FF on one scan hop, +1.9 ps at TT, +9.1 ps at SS, in `func` and `shift` | sign-off `slack`, r22b, 457ebbc | missed (pending) |
| Slew and capacitance | within limits | no pin over at SS, TT or FF | sign-off `electrical`, r22b, 457ebbc | met |
| Clock slew at the register clock pins | <= 60 ps | 42.5 ps worst at SS (own clock report), no pin over | sign-off `clocks`, r22b, 457ebbc | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r22b | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r22b, 457ebbc | met |
| Power virus at SS (`+test=virus`) | reported | 78.6 mW | sign-off `power`, r22b | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.18% VDD (13.7 mV beside the bimodal counter macro), 2.20% VSS (13.9 mV at an SRAM clock buffer, (85.7, 200.3) um) | sign-off `ir`, r22b; maps `runs/pictures/r22_ir_VDD.png`, `r22_ir_VSS.png` | met |
| Virus with the fill path, static IR (own script) | <= 2.4% | 80.32 mW superposed (78.07 mW for the virus run alone, -0.7% against the sign-off figure); 2.20% VDD, 2.22% VSS (13.86 and 13.97 mV); the fill run streams 0.5 beats a cycle | `make virus-fill`, r22b, 457ebbc | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.19% VDD, 2.94% VSS; after: 2.18% and 2.10% | `make ir-compare` on the tree database of r16 (RTL of d292b71), not rerun on r21; maps `runs/pictures/r16_ir_before_VDD.png`, `r16_ir_before_VSS.png`, `r16_ir_after_VDD.png`, `r16_ir_after_VSS.png` | met on r16 |
| SLVT share of cells (own script) | <= 28% | 16.9% of 59,582 cells (313 swapped by the ECO's threshold swap) | clock report on 6_final, r22b, 457ebbc | met |
| Utilization, cells over core less macros | 48% at the floorplan | 52.8% at sign-off, in the frozen outline | r22b | met |
| Placed cells | estimate, about 57,400 | 59,582 at sign-off; breakdown by unit in the specification, section 8.1 | r22b | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, d02f63c | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,305 flops, in the order that the ECO wrote | `scripts/scan_shift.sh` on 6_final.v, r22b, 457ebbc | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS | `make views-check`, r22b, 457ebbc | met |

Open work besides the pending rows:

- **Setup and hold after the ECO** (design review, V1, V4, V5). The clock
  ECO's session times its new nets without parasitics (-4.1 ps there,
  -34.2 ps on its extraction in r22b), and the stage on its extraction
  swaps thresholds, sets the SRAM clock pins and repairs hold, but moves no
  capture leaf. The replacement bits' leaf, 71.7 ps before the register
  that the input budgets count from, was not delayed on the extraction. A
  later form of the loop head counter's load, which keeps
  `redirect_valid` off the head capture, was not laid out.
- **Clean rebuild**: no clean rebuild of r22 was made.

- **Power virus with the fill path.** The fill unit idles while the loop
  buffer replays, so `make virus-fill` adds the fill path's activity from
  `+test=fill` to the virus, instance by instance (specification, section
  10.1), and meets 2.4% on run r22b (table). The fill streams at 0.5 beats a
  cycle, the most that two reads in flight allow; the full AXI rate of a
  beat a cycle cannot be reached by the design.
- **Launch leaves at global route** (design review, T2), and the clock
  decisions of the ECO taken at global route instead.
- **Buffer read loop at placement**: the review's aim of +150 ps on the
  aligner loop reads +128.7 ps (r21).
- **Hot-spot straps**: the hot-spot section of the grid builds one of its
  four added M8 straps.
- **IR before and after the hot-spot fixes** was last measured on the tree
  database of r16 (RTL of d292b71), not on r21's tree.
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
