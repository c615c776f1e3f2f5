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

The routed design at four lanes (run 7, second pass to GDS, flow at commit
8a11539 with the RTL of 7742669): tile buffers, echelon and recon SRAMs in
the left arm, the coefficient queues at the west end of the right arm, the
notch empty.

## Status

The design is **not signed off**. Run 7 took it through every stage to GDS
with no routing or DRC violation, and `signoff run signoff/venc.toml` on that
GDS passes routing, DRC, LVS, IR drop, power, gate simulation, equivalence,
crossings, structure, coverage and mutants. Setup misses by 53.2 ps at the
slot clock gate enables, hold by 17.3 ps in functional mode and by 102.8 ps
in shift, clock pin slew reaches 168 ps at TT on the register file's gated
copies, 18 pins exceed the data slew limit and seven scan ports have no
buffer. The ECO stage that was to repair the routed database did not route
(runs/second_pass.rst). Each miss is in `signoff/pending`.

The RTL is frozen at commit 7a77a07. Its register declarations were repacked
after run 7, so that sign-off can pair every register of the netlist with the
RTL. A synthesis of the frozen RTL passes the `rtl` check; run 7's own
netlist predates that change. The frozen outline (284.202 x 216.0 um, from
the routed area at 52%) is derived in the specification's floorplan section,
and the flow takes it at its next full run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | -53.2 ps, 45 endpoints, TNS -1.61 ns (**missed**) | sign-off of run 7 (flow 8a11539, RTL 7742669, configuration 708244d) |
| hold, every corner | 10 ps uncertainty | -17.3 ps in `func`, -102.8 ps in `shift` (**missed**) | sign-off of run 7 |
| fabric clock | 2.5 ns | met | sign-off of run 7 |
| clock pin slew at TT | 60 ps | 168.2 ps, 64 of 15,232 pins (**missed**) | sign-off of run 7 |
| throughput (`bench_tile_cycles`) | at most 2,048 core cycles a plane | 1,429 at `LANES = 4`; 2,793 at `LANES = 2` | sign-off of run 7; `make bench-lanes2` |
| cells as placed | about 50,000 | 110,650 (**missed**, see below) | sign-off of run 7 |
| SRAMs | nine | seven 256x128, two 128x64 two-ports | |
| SLVT share | at most 28% of cells | 0% | `make check-final` on run 7 |
| starting utilization of the L | 52% | 52.2% at placement; frozen outline 52.0% of the routed area | run 7; specification |
| reconstruction loop | at most 16 cycles | 14 at four lanes, 15 at two (RTL assertion, every run) | `make bench`, `make bench-lanes2` |
| layers | M1 to M7, signals M2 to M7 | no shape above M7; routing M2 to M7 | `make gds-layers` and `make check-final` on run 7 |
| static IR drop | 3% per rail | 1.30% (9.1 mV) at the workload's 97.7 mW | sign-off of run 7 |
| DRC, LVS | clean beyond a stock block's markers | 0 violations, LVS clean | sign-off of run 7 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off of run 7 |
| coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | sign-off of run 7 |
| scan chains | eight, balanced within 5% | eight of 1,903 or 1,904 flops, every bit shifted through | `make scan-shift` on run 7 |
| no unknown control output after reset | none | none in 794 core and 300 fabric cycles | `make four-state` at run 7's commit |

Cell count: the design is 2.2 times the planned size. The predictor alone is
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
| `make eco` | repairs the routed database with extracted parasitics in a variant of its own (does not route yet, see `runs/second_pass.rst`) |
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks |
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
