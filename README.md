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

<img src="runs/pictures/r24_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r24)">

*Routed design in the frozen outline (run r24): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off** on its current RTL, which misses setup at
SS by 12.3 ps. The RTL is that of commit **27d545d**: the repairs of the
design review, sections 9 (W1 to W4) and 11 (Y1, Y2), each with a bench
case that fails on the RTL before it. It was laid out from an empty
`build/` in run r24 (`runs/r24_direction_repairs.rst`) with the flow of
commit **8a85bf5**, whose ECO has three stages. On the views committed in
900dda6, `signoff run signoff/ifu.toml -j 12 -D flow=build/flow_eco
--record` gave **SIGNOFF FAIL, 27 checks pass**. Hold is met at FF
(+5.0 ps) in `func` and `shift`, and port skew passes at 30.6 ps. The
failures:

- `slack` setup in `func` at SS: **-12.3 ps** at 10 of 18,181 endpoints
  (TNS 0.071 ns), from `redirect_valid` into the loop buffer's row valid
  flags (excerpt `runs/excerpts/r24_signoff.txt`), a row of
  `signoff/pending`. The clock ECO's leaf balance delayed 535 leaves in
  this layout (r23: 8), and the routes of its 2,551 hold cells cost the
  setup that the extraction lost; the last stages' threshold swap has no
  LVT cell left on those paths (design review, Z3).
- `clocks`: only the pending row of port skew from r23b, which no longer
  fails. The row is removed from `signoff/pending`.

Every other check passes, among them the bench (12 of 12 runs), mutants,
coverage, gate-level simulation, equivalence, routing, DRC, LVS, power and
IR, and the figures of r24 are recorded. The project's own scripts pass
on the same database except the clock report, which fails on the register
skew outside the useful-skew groups at SS (62.5 ps, at most 60 ps) and on
the two groups with their cells taken back: views check, scan shift,
virus with the fill path (2.24% and 2.33% at 81.60 mW), four-state reset
and the depth runs pass. The outline is the frozen one: a core of **126.360 x 201.960
um** (25,519.7 um2) inside a die of **128.520 x 204.120 um** (26,233.5
um2), long side north-south, which the locked limits hold as a goal.

The last layout that met setup and hold is that of run r23b (RTL of
7ca92b1, ECO of 6fa8682: setup +12.0 ps, hold +3.2 ps, port skew 59.5 ps
against 55.5 ps), whose figures are in `runs/r23_fetch_repairs.rst`.

**Release 1.0 is commit e18a7dc** (tag `v1.0`, run r17, `signoff run
--release` SIGNOFF PASS with 30 checks). It carries the RTL of d292b71 and
so the six faults of U1 to U6. Run r20a signed off the flow of c101110 on
the same RTL (SIGNOFF PASS, 29 checks, setup +9.2 ps, hold +6.2 ps). A
clean rebuild that repeats a signed database's views has not been shown
(runs r18 to r20). No script or patch of an earlier ECO is left outside
the flow: the three ECO stages are stages of `make eco` and ran on the new
layout of r24.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r24, 27d545d | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r24, 27d545d | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over fourteen loops | sign-off, `+test=loop`, r24, 27d545d | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_redirect_cycles` 4 in the workload) | sign-off, all runs, r24, 27d545d | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 from the cache, 1.0 from the loop buffer, each | 0.997 and 1.000 at each of 4 to 8 | `make depth`, 27d545d | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 | sign-off `mutants`, r24, 27d545d | met |
| Line and branch coverage | 90% | 99.4% of lines, 99.0% of branches | sign-off `coverage`, r24, 27d545d | met |
| Placed setup at SS, ideal clocks | >= 0 | +2.5 ps, TNS 0.0 (r23: -0.4 ps) | r24, 27d545d | met |
| Buffer read loop at placement | +150 ps (review aim) | +134.4 ps on the aligner loop class (r23: +70.4 ps) | r24, 27d545d | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 62.5 ps at SS, 45.9 ps at FF over 7,703 registers | clock report on 6_final, r24, 8a85bf5 | missed (pending) |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +54.7 ps, loop head +143.2 ps after the other registers' mean at SS; 62.5 and 70.6 ps with their cells taken back | clock report on 6_final, r24, 8a85bf5 | missed (pending) |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 0 of 11 beyond: worst -28.0 ps at the counter file's write clock at SS, -23.9 ps at FF | clock report on 6_final, r24, 8a85bf5 | met |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 30.6 ps at SS, 0 of 1,972 over (r23b: 59.5 ps) | sign-off `clocks`, r24, 8a85bf5 | met |
| Global routing overflow | 0 | 0 (805,398 um) | r24, 27d545d | met |
| Detailed routing | no violation | 0, 40.8 min at 12 threads; the incremental routings of the ECO end at 0 | r24, 8a85bf5 | met |
| Setup, routed, SS | >= 0 | -12.3 ps at 10 endpoints, TNS 0.071 ns (`func`; TT +105.0 ps, FF +152.6 ps) | sign-off `slack`, r24, 8a85bf5 | missed (pending) |
| Hold, routed | >= 0 | +5.0 ps at FF, +10.2 ps at TT, +12.8 ps at SS, in `func` and `shift` | sign-off `slack`, r24, 8a85bf5 | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF | sign-off `electrical`, r24, 8a85bf5 | met |
| Clock slew at the register clock pins | <= 60 ps | 37.8 ps worst at TT, 44.4 ps at SS (own clock report), no pin over | sign-off `clocks`, r24, 8a85bf5 | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r24 | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r24, 8a85bf5 | met |
| Power virus at SS (`+test=virus`) | reported | 79.8 mW | sign-off `power`, r24 | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.22% VDD (14.0 mV at the counter file macro), 2.31% VSS (14.5 mV beside it, (86.3, 200.3) um) | sign-off `ir`, r24; maps `runs/pictures/r24_ir_VDD.png`, `r24_ir_VSS.png` | met |
| Virus with the fill path, static IR (own script) | <= 2.4% | 81.60 mW superposed (79.21 mW for the virus run alone, -0.7% against the sign-off figure); 2.24% VDD, 2.33% VSS (14.14 and 14.69 mV); the fill run streams 0.5 beats a cycle | `make virus-fill`, r24, 8a85bf5 | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.19% VDD, 2.94% VSS; after: 2.18% and 2.10% | `make ir-compare` on the tree database of r16 (RTL of d292b71), not rerun on r21 or r23; maps `runs/pictures/r16_ir_before_VDD.png`, `r16_ir_before_VSS.png`, `r16_ir_after_VDD.png`, `r16_ir_after_VSS.png` | met on r16 |
| SLVT share of cells (own script) | <= 28% | 19.3% of 62,907 cells (379 swapped by the ECO's threshold swaps) | clock report on 6_final, r24, 8a85bf5 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 54.9% at sign-off, in the frozen outline | r24 | met |
| Placed cells | estimate, about 57,400 | 62,907 at sign-off; breakdown by unit in the specification, section 8.1 | r24 | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, 27d545d | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,494 flops, in the order that the ECO wrote | `scripts/scan_shift.sh` on 6_final.v, r24, 8a85bf5 | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS | `make views-check`, r24, 8a85bf5 | met |

Open work besides the pending rows:

- **Setup after the ECO** (design review, Z3): the clock ECO's leaf
  balance delayed 535 leaves in r24 (r23: 8), and the routes of its hold
  cells cost the setup that the extraction lost. The loop head gate's
  enable from `redirect_valid` still needs the head group's useful skew of
  160 ps (-42.0 ps at global route).
- **Clock slew cure untested on a routed layout**: the hold stage moves
  registers over the clock slew limit to a copy of their leaf's driver
  (design review, X3), which r24 did not need; it was tried only unrouted
  on r23's database.
- **Clean rebuild**: no clean rebuild of r24 was made.
- **Power virus with the fill path.** The fill unit idles while the loop
  buffer replays, so `make virus-fill` adds the fill path's activity from
  `+test=fill` to the virus, instance by instance (specification, section
  10.1); the table gives its figure on r24. The fill streams at 0.5 beats a
  cycle, the most that two reads in flight allow; the full AXI rate of a
  beat a cycle cannot be reached by the design.
- **Launch leaves at global route** (design review, T2), and the clock
  decisions of the ECO taken at global route instead.
- **Buffer read loop at placement**: the review's aim of +150 ps on the
  aligner loop reads +134.4 ps (r24; r23 +70.4 ps).
- **Hot-spot straps**: the hot-spot section of the grid builds one of its
  four added M8 straps.
- **IR before and after the hot-spot fixes** was last measured on the tree
  database of r16 (RTL of d292b71), not on the trees of r21, r23 or r24.
- **Cache replacement** keeps the FP used last, not the least recently used
  one (interface specification, section 3.5).
- **Target-buffer write cycles**: fetch now also reads when the instruction
  buffer will be exactly full after F2's writes, so fewer cycles are left
  for target-buffer and fill writes. In a trial of the bench whose new cases
  shifted the random draws, a nested-call case of the `redirect` run found
  three of its return entries not yet written for its second pass: the
  target buffer was read in 403 of that case's 730 cycles against 352 on
  d02f63c, and its write queue was full for 47 cycles against 24. The bench
  keeps its earlier draws, every run passes, and the throughput figures are
  unchanged.
- **Loop head with a target-buffer entry**: while the loop's first FP holds
  an entry at or after the loop start, the head copy does not pair with the
  last FP, so each wrap costs a fetch cycle (specification, section 2.4).
  With EPs that use a whole FP each, that is a bubble in the loop buffer's
  replay. No bench case measures it.
- **Direction after a counter write, other form**: the bench case of Y1
  covers a counter written down (taken shown with counter 1); the form with
  a counter written up (not taken shown with counter 2) has only the
  general direction check of every run, which did not fire on the faulty
  RTL in random seeds 1 to 26.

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
| `make eco` | scripted ECO on the routed database in `build/flow_eco`, in three stages: SRAM clock check, leaf balance, useful-skew groups, capture leaves, slew, setup and hold repair and incremental routing; then slew, SRAM clock pins, copies of late gate enable logic beside the gate, setup by threshold swap (LVT cells to their SLVT twins) and hold on the extraction of those routes; then a copy of the leaf's driver for registers over 55 ps of clock slew, threshold swap and hold on the extraction of the second stage's routes. A stage whose router stops on DRT-1231 runs again with the named pins' nets unrouted. Like the flow's stages, each keeps its results while the content of its inputs is unchanged |
| `make signoff` | the flow to GDS, the ECO, the views, the whole sign-off run on the ECO's database and the project's own scripts |
| `make clock-report` | utilization, SLVT share, clock latency, skew by clock gate and by useful-skew group, SRAM clock pins on the final database |
| `make views`, `make views-check` | GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode and corner, pin order under `build/views`; the read-back check of LEF and Liberty against the block's own port timing |
| `make ir-compare` | the grid and tree without the hot-spot straps (`IFU_IR_FIXES=0`) from the same netlist, and the static drop of both rails with and without the fixes |
| `make virus-fill` | the virus and `+test=fill` runs on the final netlist, each instance at the greater of its two powers with the SRAM power on top, and the static drop of both rails at that power with a sign-off run's layer resistances; fails over 2.4% (`tests/virus_fill/run.sh` shows its failing cases) |
| `make ir-maps`, `make layout-picture` | drop maps from a sign-off run's IR check; the flow's picture of the GDS and the README picture |
| `make depth` | the workload and loop runs at `IBUF_DEPTH` 4 to 8 |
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
