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

<img src="runs/pictures/r04_density.png" width="160" alt="Placed IFU, cell density with the ten macros in grey (run r04)">

*Placed design, cell density with the ten macros in grey (run r04, commit 8a34d16).*

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement exist and are exercised by CI; the clock tree, routing, GDS,
the hand-off views and the whole sign-off run do not exist yet, so
`make signoff` stops with a message. RTL freeze has not been declared.

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. The RTL, flow and
constraints are those of commit 8a34d16; later commits change only documents
and records. Open items stand in `signoff/pending`. Bench figures come from the
sign-off command's bench check on the RTL; placement figures from the flow's
own reports (run records under `runs/`).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 12 of 12 | sign-off `bench`, 8a34d16 | met |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | `+test=workload`, 8a34d16 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 1.000 | `+test=loop`, 8a34d16 | met |
| Redirect to first dispatch on a hit (`redirect_cycles`) | <= 5 | 5 (4 to a one-FP target) | all runs, 8a34d16 | met |
| Throughput at `IBUF_DEPTH` 4 to 8 | >= 0.9 each | 0.997 at each of 4, 5, 6, 7 and 8 | `make depth`, 2c113c2 | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 (86.7%), 14 of 20 (70%) | sign-off `mutants`, 8a34d16 | met, ten survivors still want sharper tests |
| Line and branch coverage | 90% | passed | sign-off `coverage`, 6ac7f96 (not repeated since) | met then |
| Placed setup WNS at SS, `func`, ideal clocks | >= -55 ps for the trial netlist | -89.8 ps (TNS -31.9 ns); -29.9 ps at 94763c6 (r03) | r04, 8a34d16 | open |
| Setup and hold in both modes, routed | >= 0 | not run | | open |
| SLVT share of cells | <= 28% | 20.2% | r04, 8a34d16 | met at placement |
| Utilization, cells over core less macros | 48% at the floorplan | 49.9% placed (69.8% by sign-off's definition) | r04, 8a34d16 | met |
| Placed cells | about 48,000 | 53,602 at depth 8 | r04, 8a34d16 | open, see below |
| Static IR drop per rail at virus power | <= 2.4% | not run | | open |
| No unknown control output after each reset (own script) | none | none | `make reset-4state`, c41bf2e | met then |
| Scan shift through all eight chains (own script) | all match | 8 of 8 | `make scan-shift`, c41bf2e | met then |

Every timing and power figure rests on the platform's fake SRAM views, which
have a typical corner only, so each is an estimate. The placed slack is with
ideal clocks, before the clock tree and hold repair.

`IBUF_DEPTH` is 8. At the first synthesis the placed design came to 47,750
cells at depth 8 and 44,623 at depth 6 (run r02), and depth 8 was nearest the
48,000-cell estimate. The second timing round split the buffer into two head
registers and a ring, which added read selects, and the placed design is now
53,602 cells (run r04), 11.7% over the estimate. The depth is to be chosen
again at RTL freeze; no logic was added or removed to reach a size.

Open work, in order: the clock tree with the SRAM clock pins on the register
tree, hold repair, routing, GDS and the whole sign-off run in both modes; the
virus power on the placed design and the grid sized from it, with the IR maps;
the placed setup miss of run r04 (-89.8 ps from the loop-end register
through the wrap decision into the next fetch address, and `redirect_valid`
into the return stack, both with a fix named in the run record), which
also puts the trial-netlist bound of -55 ps out of reach at this commit;
the hand-off views; CI takes about 30 minutes against the 20 aimed at.

## Using it

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and OpenROAD. CI installs the Debian
packages it uses.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with mutants, flow to global placement, early sign-off and the floorplan check |
| `make bench` | the twelve bench runs and the goals on the RTL |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make depth` | the sustained workload at `IBUF_DEPTH` 4 to 8 |
| `make reset-4state` | four-state reset simulation in Icarus |
| `make scan-shift` | shift simulation through every scan chain of the placed netlist |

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
