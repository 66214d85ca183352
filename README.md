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

<img src="runs/pictures/r02_density_depth8.png" width="160" alt="Placed IFU, cell density with the ten macros in grey (run r02, depth 8)">

*Placed design, cell density with the ten macros in grey (run r02b).*

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement exist; the clock tree, routing, GDS and the whole sign-off
run do not yet. RTL freeze has not been declared.

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | see below | sign-off `bench` | open |
| Throughput from the cache (`cache_ep_per_cycle`) | >= 0.9 | 0.997 | `+test=workload`, d13d4b8 | met |
| Throughput from the loop buffer (`loop_ep_per_cycle`) | >= 1.0 | 0.609 at depth 8 (1.000 at depth 6, 6ac7f96) | `+test=loop`, d13d4b8 | open |
| Redirect to first dispatch on a hit (`redirect_cycles`) | <= 5 | 5 | bench, d13d4b8 | met |
| Mutants caught | 85% of 30, 70% of 20 | 73%, 60% (6ac7f96) | sign-off `mutants` | open |
| Line and branch coverage | 90% | passed (6ac7f96) | sign-off `coverage` | met at that commit |
| Placed setup WNS at SS, `func` | >= -55 ps (trial netlist) | -57.9 ps | r02b, adff465 at depth 8 | open |
| Setup and hold, both modes, routed | >= 0 | not run | | open |
| SLVT share of cells | <= 28% | 20.3% | r02b | met at placement |
| Utilization (cells over core less macros) | 48% start | 49.9% placed | r02b | met |
| Static IR drop per rail at virus power | <= 2.4% | not run | | open |
| Placed cells | about 48,000 | 47,750 | r02b | met |

Figures rest on the platform's fake SRAM views, which are typical-only, so
every timing and power figure here is an estimate.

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
