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

<img src="runs/pictures/r23_layout.png" width="240" alt="Routed IFU with its macros, regions and main buses (run r23b)">

*Routed design in the frozen outline (run r23b): the ten SRAM
macros by name, the cell area, and the load-return, dispatch, AXI and
redirect buses in colour; the power grid is left out
(`make layout-picture`).*

## Status

The design is **not signed off** on its current RTL, which misses one
sign-off item by 4 ps. The RTL is that of commit **7ca92b1**: the fetch
repairs of the design review, section 9 (W1 to W4), each with a bench
case that fails on the RTL of d02f63c, and a replacement bit of the cache
that a fill write sets a cycle late. It was laid out from an empty
`build/` in run r23 (`runs/r23_fetch_repairs.rst`) with the flow of commit
**6fa8682**, whose ECO now has a third stage for hold and clock slew. On
the views committed in 79bd511, `signoff run signoff/ifu.toml -j 12 -D
flow=build/flow_eco --record` gave **SIGNOFF FAIL, 28 checks pass** (run
r23b). Setup is met at SS (+12.0 ps) and hold at FF (+3.2 ps), in `func`
and `shift`. The one failure is a row of `signoff/pending`:

- `clocks` port skew: **59.5 ps** at 2 of 1,971 port registers at SS, at
  most 55.5 ps (`u_fill/g_line[1].upper[95]`, excerpt
  `runs/excerpts/r23_signoff.txt`). The ECO's hold stage moved four
  line-buffer registers, which the tree had left far from their leaf
  buffers, behind a clock buffer of their own to cure their clock slew
  (63.3 ps at TT in run r23a, at most 60 ps), and that made them about
  35 ps later. The same four registers put the project's own register
  skew at 86.9 ps at SS (at most 60 ps). A buffer fed from the leaf
  buffer's input net instead of its output would cure the slew without
  the delay; it was not laid out.

The sign-off run before the hold stage (r23a) failed hold at FF (-4.3 ps
at the inputs of a cache tag SRAM whose clock the ECO had delayed) and the
clock slew, and passed port skew at 25.8 ps. Every other check passes in
r23b, among them the bench (12 of 12 runs), mutants, coverage, gate-level
simulation, equivalence, routing, DRC, LVS, power and IR, and the figures
of r23b are recorded. The project's own scripts pass on the same database
except the clock report, which fails on that register skew and on one
SRAM clock pin at +30.2 ps (at most 30 ps): views check, scan shift,
virus with the fill path, four-state reset and the depth runs pass. The
outline is the frozen one: a core of **126.360 x 201.960 um** (25,519.7
um2) inside a die of **128.520 x 204.120 um** (26,233.5 um2), long side
north-south, which the locked limits hold as a goal.

**Release 1.0 is commit e18a7dc** (tag `v1.0`, run r17, `signoff run
--release` SIGNOFF PASS with 30 checks). It carries the RTL of d292b71 and
so the six faults of U1 to U6. Run r20a signed off the flow of c101110 on
the same RTL (SIGNOFF PASS, 29 checks, setup +9.2 ps, hold +6.2 ps). A
clean rebuild that repeats a signed database's views has not been shown
(runs r18 to r20). No script or patch of an earlier ECO is left outside
the flow: the three ECO stages are stages of `make eco` and ran on the new
layout.

The table gives each target against the latest measured figure, with the
run and the commit of the flow or RTL that produced it. "Sign-off" figures
come from the sign-off command, the others from the flow's reports and the
project's own scripts. Every timing and power figure rests on the
platform's fake SRAM views, which have a typical corner only, so each is an
estimate.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 (16 of 16 items) | sign-off `bench`, r23b, 7ca92b1 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | sign-off, `+test=workload`, r23b, 7ca92b1 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 over twelve loops | sign-off, `+test=loop`, r23b, 7ca92b1 | met |
| Redirect to first dispatch on a hit | <= 5 | 4 to 5 cycles (`bench_redirect_cycles` 4 in the workload) | sign-off, all runs, r23b, 7ca92b1 | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 from the cache, 1.0 from the loop buffer, each | 0.997 and 1.000 at each of 4 to 8 | `make depth`, 7ca92b1 | met |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 20 of 20 | sign-off `mutants`, r23b, 7ca92b1 | met |
| Line and branch coverage | 90% | 99.4% of lines, 99.0% of branches | sign-off `coverage`, r23b, 7ca92b1 | met |
| Placed setup at SS, ideal clocks | >= 0 | -0.4 ps, TNS -0.6 ps (r21: -1.7 ps) | r23, 7ca92b1 | missed at placement |
| Buffer read loop at placement | +150 ps (review aim) | +70.4 ps on the aligner loop class (r21: +128.7 ps) | r23, 7ca92b1 | aim not met |
| Register skew, `core_clk`, outside the useful-skew groups (own script) | <= 60 ps at SS | 86.9 ps at SS, 72.5 ps at FF over 7,616 registers, from four registers behind the hold stage's clock slew buffers (r23a: 51.4 and 54.0 ps) | clock report on 6_final, r23b, 6fa8682 | missed (pending) |
| Useful-skew groups (own script) | each within 60 ps of the others with its delay cells taken back | packet +56.5 ps, loop head +153.3 ps after the other registers' mean at SS; 86.9 ps with their cells taken back, from the same four registers | clock report on 6_final, r23b, 6fa8682 | missed (pending) |
| SRAM clock pins within 30 ps of the register mean (own script) | <= 30 ps | 1 of 11 beyond: +30.2 ps at the way-1 cache tag at SS, worst +19.4 ps at FF | clock report on 6_final, r23b, 6fa8682 | missed (pending) |
| Port registers against the register mean | <= 55.5 ps (5% of the period) | 59.5 ps at SS at 2 of 1,971 (r23a: 25.8 ps) | sign-off `clocks`, r23b, 6fa8682 | missed (pending) |
| Global routing overflow | 0 | 0 (794,696 um) | r23, 7ca92b1 | met |
| Detailed routing | no violation | 0 after 3 optimization passes, 41.8 min at 12 threads; the three incremental routings of the ECO end at 0 | r23, 6fa8682 | met |
| Setup, routed, SS | >= 0 | +12.0 ps (`func`; TT +121.5 ps, FF +177.2 ps) | sign-off `slack`, r23b, 6fa8682 | met |
| Hold, routed | >= 0 | +3.2 ps at FF, +5.8 ps at TT, +8.3 ps at SS, in `func` and `shift` | sign-off `slack`, r23b, 6fa8682 | met |
| Slew and capacitance | within limits | no pin over at SS, TT or FF | sign-off `electrical`, r23b, 6fa8682 | met |
| Clock slew at the register clock pins | <= 60 ps | 50.4 ps worst at SS (own clock report), no pin over (r23a: 63.3 ps at TT) | sign-off `clocks`, r23b, 6fa8682 | met |
| Routing, DRC, LVS, antennas | pass | pass (no antenna rules in the kit) | sign-off, r23b | met |
| Gate-level simulation, equivalence, RTL match | pass | pass (24, 6 and 7 items) | sign-off, r23b, 6fa8682 | met |
| Power virus at SS (`+test=virus`) | reported | 79.0 mW | sign-off `power`, r23b | reported |
| Static IR drop per rail at the virus power (3% at 1.25 times it) | <= 2.4% | 2.18% VDD (13.8 mV at the bimodal counter macro), 2.28% VSS (14.3 mV beside it, (86.2, 181.4) um) | sign-off `ir`, r23b; maps `runs/pictures/r23_ir_VDD.png`, `r23_ir_VSS.png` | met |
| Virus with the fill path, static IR (own script) | <= 2.4% | 80.77 mW superposed (78.46 mW for the virus run alone, -0.7% against the sign-off figure); 2.20% VDD, 2.30% VSS (13.89 and 14.46 mV); the fill run streams 0.5 beats a cycle | `make virus-fill`, r23b, 6fa8682 | met |
| IR drop before and after the hot-spot fixes (own script, tree database) | 2.4% at 1x, 3% at 1.25x | before: 3.19% VDD, 2.94% VSS; after: 2.18% and 2.10% | `make ir-compare` on the tree database of r16 (RTL of d292b71), not rerun on r21 or r23; maps `runs/pictures/r16_ir_before_VDD.png`, `r16_ir_before_VSS.png`, `r16_ir_after_VDD.png`, `r16_ir_after_VSS.png` | met on r16 |
| SLVT share of cells (own script) | <= 28% | 17.2% of 60,422 cells (89 swapped by the ECO's threshold swap) | clock report on 6_final, r23b, 6fa8682 | met |
| Utilization, cells over core less macros | 48% at the floorplan | 53.2% at sign-off, in the frozen outline | r23b | met |
| Placed cells | estimate, about 57,400 | 60,422 at sign-off; breakdown by unit in the specification, section 8.1 | r23b | stated |
| No unknown control output after each reset (own script) | none | none in 4,305 core and 1,902 AHB samples | `scripts/reset_4state.sh`, 7ca92b1 | met |
| Scan shift through all eight chains (own script) | all match | 8 of 8 chains, 8,407 flops, in the order that the ECO wrote | `scripts/scan_shift.sh` on 6_final.v, r23b, 6fa8682 | met |
| Hand-off views read back (own script) | within tolerance | VIEWS CHECK PASS | `make views-check`, r23b, 6fa8682 | met |

Open work besides the pending rows:

- **Port skew and clock slew after the ECO** (design review, X3): the
  clock slew buffers of the hold stage, above. The loop head gate's
  enable from `redirect_valid` still needs the head group's useful skew of
  160 ps (-54.0 ps at global route).
- **Clean rebuild**: no clean rebuild of r23 was made.
- **Power virus with the fill path.** The fill unit idles while the loop
  buffer replays, so `make virus-fill` adds the fill path's activity from
  `+test=fill` to the virus, instance by instance (specification, section
  10.1), and meets 2.4% on run r23b (table). The fill streams at 0.5 beats a
  cycle, the most that two reads in flight allow; the full AXI rate of a
  beat a cycle cannot be reached by the design.
- **Launch leaves at global route** (design review, T2), and the clock
  decisions of the ECO taken at global route instead.
- **Buffer read loop at placement**: the review's aim of +150 ps on the
  aligner loop reads +70.4 ps (r23; r21 +128.7 ps).
- **Hot-spot straps**: the hot-spot section of the grid builds one of its
  four added M8 straps.
- **IR before and after the hot-spot fixes** was last measured on the tree
  database of r16 (RTL of d292b71), not on the trees of r21 or r23.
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
| `make eco` | scripted ECO on the routed database in `build/flow_eco`, in three stages: SRAM clock check, leaf balance, useful-skew groups, capture leaves, slew, setup and hold repair and incremental routing; then slew, SRAM clock pins, setup by threshold swap (LVT cells to their SLVT twins) and hold on the extraction of those routes; then a clock buffer for registers over 55 ps of clock slew and hold alone on the extraction of the second stage's routes. Like the flow's stages, each keeps its results while the content of its inputs is unchanged |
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
