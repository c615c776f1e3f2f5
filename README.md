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

The routed design at four lanes (first pass to GDS, run 6, commit
52839b2): tile buffers, echelon and recon SRAMs in the left arm, the
coefficient queues at the west end of the right arm, the notch empty.

## Status

The design has been taken once through every stage to GDS and through the
whole sign-off (runs/first_pass.rst, commit 52839b2 with the final report
fix after it). Routing, DRC, LVS, IR drop, gate simulation and equivalence
pass; setup (-25.6 ps), hold in shift mode (-109.7 ps), clock and data slew,
structure, one crossing and the RTL match do not, so the design is **not
signed off** and the RTL is not frozen. Each miss is in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | setup met at placement, +0.2 ps after repair (ideal clocks); -94.6 ps / -0.59 ns after the clock tree; -122.9 ps / -0.45 ns at global route (**missed**) | first placements run 5 (RTL 4cfa500); clock tree run 5; global route record |
| hold, both corners | 10 ps uncertainty | +10.0 ps after the clock tree and at global route | clock tree run 5 |
| fabric clock | 2.5 ns | met at placement | first placements run 5 |
| throughput (`bench_tile_cycles`) | at most 2,048 core cycles a plane | 1,429 at `LANES = 4`; 2,793 at `LANES = 2` | `test=workload`, commit 588f1da |
| cells as placed | about 50,000 | 94,627 cells and 5,271 taps (**missed**, see below) | first placements run 5 |
| SRAMs | nine | seven 256x128, two 128x64 two-ports | |
| SLVT share | at most 28% of cells | 0% (LVT 30%, RVT 70%) | first placements run 5 |
| starting utilization of the L | 52% | 51.8% | first placements run 5 |
| reconstruction loop | at most 16 cycles | 14 at four lanes, 15 at two (RTL assertion, every run) | `make bench`, `make bench-lanes2` |
| layers | M1 to M7, signals M2 to M7 | platform without M8, M9, V7, V8; routing M2 to M7 | `make platform` |
| static IR drop | 3% per rail | 1.30% (9.1 mV) at the workload's 96.7 mW | first pass 6 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `signoff run --only mutants`, commit 588f1da |
| coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | `signoff run --only coverage`, commit 4d53255 |
| scan chains | eight, balanced within 5% | eight of 1,881 or 1,882 flops, every bit shifted through | `make scan-shift` on the placed design, commit b5bd219 |
| no unknown control output after reset | none | none in 794 core cycles | `make four-state`, commit b5bd219 |
| no shape above M7 in the GDS | none | none | `make gds-layers`, first pass 6 |

Cell count: the design is 1.8 times the planned size. The predictor alone is
about 27,000 cells, because one quad a cycle needs eight 4-tap filter
outputs a cycle and a window that holds the current and the next block; the
register file with its per-pair settings is about 10,000. `LANES = 4` is
used, because two lanes take 2,793 cycles a plane against the limit of
2,048. Both synthesis counts are in `runs/synthesis_counts.rst`.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow, stage by stage, under `build/flow/`; from `cts` on, each stage starts from the previous stage's results |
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
