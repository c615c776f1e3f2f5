# Coucal-VENC

Coucal-VENC is an intra tile encoder in the style of SMPTE VC-6. It takes
64x64 tiles of 12-bit samples one plane at a time on a 64-bit AXI4-Stream,
builds the echelon pyramid down to 4x4, predicts each level by upsampling the
reconstructed level below, codes the residual through a 2x2 directional
decomposition, a dead-zone quantizer, a sparse quad-tree, run-length symbols
and software-loaded prefix codes, and writes one packet per plane on a second
64-bit AXI4-Stream. Registers sit behind a 32-bit AHB-Lite slave. The block,
`venc`, is closed flat in ASAP7 on a seven-metal stack (M1 to M7) at
1.06 GHz, with nine SRAMs and an L-shaped outline.

![Routed venc](runs/venc_routed.png)

The routed design at four lanes (run 17, ninth pass) on the frozen
outline: tile buffers, echelon and recon SRAMs in the left arm, the
coefficient queues at the west end of the right arm, the notch empty.

## Status

The design is **signed off**. One `make signoff FLOW_CORES=8` from a clean
checkout at commit 46375d2 (run 17) built every stage to GDS, the ECO
included, and gave **SIGNOFF PASS** from `signoff run signoff/venc.toml`,
with the scan shift, the four-state simulation, the GDS layer check and
the floorplan check all passing (runs, Ninth pass). The figures below are
that run's. Later commits change only the records and this file.

One target of the plan stays open. The design is about twice the planned
50,000 cells as placed, and signoff/pending lists it with its cause (see
the cell count below).

The flow repeats. Earlier runs fell on different placements because the
placement hook stacked the reset loads in the order of their object
handles, which follow the process's memory layout. It now stacks them by
name. Two clean builds of commit 46375d2 gave the same databases through
placement and the clock tree, and the same DEF and route guides after
global routing (runs, Ninth pass). Detailed routing and the stages after
it were run once. Two runs of the flow must not route at the same time on
a 47 GB machine, because detailed routing peaks at 19 GB.

The SRAM macros have typical views only, so timing at their pins, power
and IR drop are estimates.

The RTL was frozen at commit 7a77a07 and has changed once since, for the
setup miss at the settings copies' clock gates; the specification's
floorplan section lists the change with its reason and derives the frozen
outline (284.202 x 216.0 um, L core 49,263 um2) from the routed area of run 7
at 52%. Runs 9 and later use that outline.

Figures are sign-off's own unless the last column names another command.

| target | specification | run 17 (`make signoff`, 46375d2) | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | met, +13.2 ps | sign-off |
| hold, every corner and mode | 10 ps uncertainty | met, +5.5 ps at FF (shift), +5.9 ps at FF (func) | sign-off |
| fabric clock | 2.5 ns | met | sign-off |
| clock pin slew at TT | 60 ps | 40.6 ps | sign-off |
| data slew, capacitance, fanout, port buffers | Liberty limits; every port buffered | met | sign-off |
| throughput (`bench_tile_cycles`) | at most 2,048 core cycles a plane | 1,429 at `LANES = 4` | sign-off; 2,793 at `LANES = 2` by `make bench-lanes2` |
| cells as placed | about 50,000 | 107,787 (**missed**, see below) | `make check-final` |
| SRAMs | nine | seven 256x128, two 128x64 two-ports | |
| SLVT share | at most 28% of cells | 0% | `make check-final` |
| starting utilization of the L | 52% | 51.5% routed | `make check-final` |
| reconstruction loop | at most 16 cycles | 14 at four lanes, 15 at two | RTL assertion in `make bench`, `make bench-lanes2` |
| layers | M1 to M7, signals M2 to M7 | no shape above M7; routing M2 to M7 | `make gds-layers`, `make check-final` |
| static IR drop | 3% per rail | 1.48% (10.4 mV) on VDD, 1.29% on VSS, at 93.29 mW, an estimate | sign-off |
| DRC, LVS | clean beyond a stock block's markers | 0 violations, LVS clean | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | sign-off |
| scan chains | eight, balanced within 5% | eight of 1,902 or 1,903 flops, every bit shifted through | `make scan-shift` |
| no unknown control output after reset | none | none in 794 core and 300 fabric cycles | `make four-state` |

Cell count: the design is 2.1 times the planned size. The predictor alone is
about 27,000 cells, because one quad a cycle needs eight 4-tap filter
outputs a cycle and a window that holds the current and the next block; the
register file with its per-pair settings is about 10,000. `LANES = 4` is
used, because two lanes take 2,793 cycles a plane against the limit of
2,048. Both synthesis counts are in the runs record Synthesis cell counts.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with slang, Verilator 5, Icarus
Verilog, KLayout, Python 3 with numpy and pytest, and the ASAP7 kit as
installed with the flow.

| command | what it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |
| `make model-test` | the model's own tests |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-lanes2` | the workload run on a `LANES = 2` copy of the design |
| `make platform` | writes the seven-metal platform under `build/platform/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, under `build/flow/`; from `cts` on, each stage starts from the previous stage's results; `grt` ends with a repair session for each mode on the global routes |
| `make eco` | times both modes on the routed database with extracted parasitics, slows the paths that come within 5 ps of hold by swapping LVT cells for their RVT twins and speeds the setup paths below 5 ps by swapping RVT cells for their LVT twins, applied in a session of their own, which keeps every wire; with `VENC_ECO_REROUTE=1`, where misses remain, it also repairs slew, setup, clock pin slew and hold and routes every net again, a path that has not yet run to the end (runs, Fifth pass) |
| `make signoff` | every stage to GDS, the ECO included, then `signoff run` and the project's own checks |
| `make handoff` | the views for chip integration from the final database: GDS, abstract LEF, netlist, SPEF, a Liberty view for each corner (each written in a session of its own), both SDC files and the platform script, under `build/flow/handoff/` |
| `make flow-counts` | synthesis at both lane counts |
| `make flow-ci` | the flow through global placement with its checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make four-state`, `make gds-layers` | the project's own checks: a shift through every chain, a four-state simulation after reset, no shape above M7 |
| `make checks-selftest`, `make check-floorplan-fault` | each of those checks on a bad input, where it must fail |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder; every result in it is rebuilt
from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `venc` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | bit-exact reference model, decoder and case generator |
| `tests/` | generated cases, model tests, unit tests, floorplan check test |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for each stage |
| `scripts/` | the platform script and the floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | records of the runs that decided something |
