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

![venc, routed](runs/venc_layout.png)

The routed design of release 1.1 (run 22), drawn by `make
flow-layout-picture FLOW_VARIANT=straps`: the nine SRAMs outlined and
named, the notch at the upper right left for the ISP statistics block, the
pixel pins on the west edge and the bitstream and AHB pins on the south
edge, routing dimmed.

## Status

**Release 1.1** is signed off and cut from commit cc5a9ca. It is release
1.0 with the top's M7 strap tracks cleared by a metal-only ECO, since
release 1.0 left signal wires of 64 nets in them. Each top strap takes
1.2 um of M7 track width over the block strap of its net (specification,
Floorplan). Run 22 is one `make signoff FLOW_CORES=8` from a clean
checkout of the release commit. It rebuilt release 1.0's database, which
gave **SIGNOFF PASS** from `signoff run signoff/venc.toml` again, then ran
the strap track ECO on a copy of it (`make eco-straps`), which rerouted 71
nets in three rounds, changed no cell, place or pin, and gave **SIGNOFF
PASS** from `signoff run signoff/venc_straps.toml` (31 passed). That
configuration's frozen table holds the ECO to release 1.0's database. Every
check of the project's own passed on both databases, and the strap track
check failed on release 1.0 as it must (runs, Release 1.1). The figures
below are run 22's.

**Release 1.0** is signed off and cut from commit a867529 (run 20, runs,
Release 1.0). Run 22 repeated its final database byte for byte.

Closed: every target of the specification on both releases, the outline
goal on die area (61,387.6 um2 against at most 61,388), the strap tracks
of the top's M7 grid, `scan_en` timing at the SE pins, the clock tree
figures and the cell count by unit.

Open: nothing is in signoff/pending. The known limits of the hand-off
views are listed in the integration notes (late clock-to-output only, and
clock-to-output tables that read about 4 fF high). Hold at FF keeps 3.3 ps
above the 10 ps uncertainty in release 1.1, against 5.3 ps in release 1.0,
since the metal-only ECO adds no hold buffer.

The requirements describe a block of about 50,000 cells as placed. This
block places 107,794 cells. The specification's size section counts them
by unit, says what in each large unit's function takes them, and corrects
the planned size to the measured one, with the first estimate beside it.
No cell without a function was found.

The SRAM macros have typical views only, so timing at their pins, power
and IR drop are estimates.

The RTL was frozen at commit 7a77a07 and has changed once since, for the
setup miss at the settings copies' clock gates. The specification's
floorplan section lists the change with its reason and derives the frozen
outline (284.202 x 216.0 um, L core 49,263 um2) from the routed area of
run 7 at 52%.

Figures are sign-off's own unless the last column names another command.

| target | specification | run 22 (release 1.1, cc5a9ca) | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 943 ps | met, +14.0 ps (+14.5 ps in release 1.0) | sign-off |
| hold, every corner and mode | 10 ps uncertainty | met, +3.3 ps at FF in both modes (+5.3 and +5.6 ps in release 1.0) | sign-off |
| fabric clock | 2.5 ns | met | sign-off |
| clock pin slew at TT | 60 ps | 41.2 ps | sign-off |
| data slew, capacitance, fanout, port buffers | Liberty limits; every port buffered | met | sign-off |
| die area | at most 61,388 um2 (the L's bounding box) | 61,387.6 um2 | sign-off |
| throughput (`bench_tile_cycles`) | at most 2,048 core cycles a plane | 1,429 at `LANES = 4` | sign-off; 2,793 at `LANES = 2` by `make bench-lanes2` |
| SRAMs | nine | seven 256x128, two 128x64 two-ports | |
| SLVT share | at most 28% of cells | 0% | `make check-final` |
| starting utilization of the L | 52% | 51.5% routed | `make check-final` |
| reconstruction loop | at most 16 cycles | 14 at four lanes, 15 at two | RTL assertion in `make bench`, `make bench-lanes2` |
| layers | M1 to M7, signals M2 to M7 | no shape above M7; routing M2 to M7 | `make gds-layers`, `make check-final` |
| top strap tracks on M7 | no block signal shape within 0.672 um of a strap centre, none obstructed in the abstract | 0 shapes, 0 of 48 keep-outs obstructed (218 shapes of 64 nets and 48 of 48 in release 1.0) | `make strap-tracks`, `make strap-tracks-base` |
| metal-only ECO | no cell added, removed, resized or moved; base layers, pins and outline as released | 0, 0, 0, 0; 71 nets rerouted; frozen passed on 9 of 9 items | sign-off of `signoff/venc_straps.toml` |
| static IR drop | 3% per rail | 1.48% (10.4 mV) on VDD, 1.29% on VSS, at 93.29 mW, an estimate | sign-off |
| DRC | no class of error beyond a stock block's | 0 violations in the rules judged; 55,310 markers in 14 rules that stock blocks break too; the deck ran on 128 of the die's 638 windows | sign-off |
| LVS | clean | 0 opens, 0 shorts; ASAP7 has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and extracted no device | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and of branches | 99.5% of lines, 98.9% of branches | sign-off |
| scan chains | eight, balanced within 5% | eight of 1,902 or 1,903 flops, every bit shifted through | `make scan-shift` |
| `scan_en` after a capture | every SE pin within 10 ns, hold met, at SS | 918 buffers, 57 deep; setup +2.83 ns, hold +91 ps at SS, +24 ps at FF | `make scan-enable` |
| no unknown control output after reset | none | none in 794 core and 300 fabric cycles | `make four-state` |
| hand-off timing | sign-off's worst setup and hold at SS and FF within 1 ps | 0.000 ps off in all eight figures | `make check-handoff` |
| cells as placed | about 50,000 in the requirements; corrected plan about 108,000 | 107,794 | sign-off; `make cell-count` |

Sign-off found nothing to judge in these checks:

| check | configuration | reason |
|---|---|---|
| antenna | both | the kit's technology LEF carries no antenna rules, so no antenna check or repair ran |
| frozen | `venc.toml` (release 1.0) | the configuration freezes nothing, since its ECO is a stage of the main flow |
| levels | both | the block is one flat level with no hardened block inside it |
| faults | both | no planted fault is listed; each check of the project's own has a test that sees it fail on a bad input |

The clock trees, from `make clock-tree FLOW_VARIANT=straps` in run 22,
with insertion delays taken midway between the early and late arrival:

| clock | corner | registers min / mean / max | SRAMs min / mean / max | skew | buffers and inverters | clock gates | levels |
|---|---|---|---|---|---|---|---|
| core_clk | SS | 292 / 351 / 432 ps | 347 / 352 / 360 ps | 140 ps | 2,355 | 210 | 11 |
| core_clk | TT | 224 / 269 / 337 ps | 264 / 269 / 275 ps | 113 ps | 2,355 | 210 | 11 |
| fabric_clk | SS | 215 / 247 / 381 ps | none | 165 ps | 36 | 0 | 8 |
| fabric_clk | TT | 165 / 190 / 295 ps | none | 130 ps | 36 | 0 | 8 |

## Using it

Every target that reads a final database or hand-off takes `FLOW_VARIANT=straps` for the ECO's.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with slang, Verilator 5, Icarus
Verilog, KLayout, ImageMagick (`convert`, for the layout picture), Python 3
with numpy and pytest, and the ASAP7 kit as installed with the flow.

| command | what it does |
|---|---|
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |
| `make model-test` | the model's own tests |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-lanes2` | the workload run on a `LANES = 2` copy of the design |
| `make platform` | writes the seven-metal platform under `build/platform/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow, stage by stage, under `build/flow/`; from `cts` on, each stage starts from the previous stage's results; `cts` ends with hold repair in shift mode and on the `scan_en` paths, and `grt` with a repair session for each mode on the global routes |
| `make eco` | times both modes on the routed database with extracted parasitics, slows the paths that come within 5 ps of hold by swapping LVT cells for their RVT twins and speeds the setup paths below 5 ps by swapping RVT cells for their LVT twins, applied in a session of their own, which keeps every wire; with `VENC_ECO_REROUTE=1`, where misses remain, it also repairs slew, setup, clock pin slew and hold and routes every net again, a path that has not yet run to the end (runs, Fifth pass) |
| `make signoff` | every stage to GDS, the ECO included, the hand-off views, then `signoff run` and the project's own checks, and then the same for the strap track ECO |
| `make eco-straps` | the strap track ECO on a copy of the base variant's final database, in rounds until no marker is left that release 1.0 lacks, then the final report and GDS in the variant `straps` |
| `make strap-tracks`, `make strap-tracks-base` | no block M7 signal shape and no abstract obstruction in a top strap's keep-out; the second runs it on release 1.0, where it must fail |
| `make flow-strap-picture` | M7 over three strap pairs before and after the strap track ECO (runs/strap_tracks.png) |
| `make handoff` | the views for chip integration from the final database under `build/flow/handoff/`: GDS, abstract LEF, outline DEF, netlist, SPEF, a Liberty view for each corner (each written in a session of its own), the constraints of both modes resolved for all corners and for each corner, and the platform script |
| `make release-manifest` | sizes, checksums and GDS layers of the hand-off views, into runs/release_manifest.rst (`RELEASE_MANIFEST`, `RELEASE_TITLE` and `RELEASE_COMMIT` change the file, title and commit named) |
| `make views` | copies the text views of the hand-off into `views/` (with `FLOW_VARIANT=straps`, into `views/straps/`), for a commit after a run that changed them |
| `make check-handoff`, `make check-handoff-fault` | times the hand-off netlist, SPEF and constraints in plain OpenSTA against sign-off's figures, and the same with one constraint changed, where it must fail |
| `make check-readback` | reads the hand-off views back in a top-level session with the top's M7 straps, on the block's grid and off it |
| `make clock-tree` | insertion delay, skew, buffers and levels of both clock trees at SS and TT |
| `make scan-enable` | `scan_en` timing at every SE pin at SS and FF |
| `make cell-count` | the final netlist's cells by unit and kind |
| `make flow-counts` | synthesis at both lane counts |
| `make flow-ci` | the flow through global placement with its checks |
| `make flow-layout-picture` | the labelled layout picture above |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan-shift`, `make four-state`, `make gds-layers` | a shift through every chain, a four-state simulation after reset, no shape above M7 |
| `make checks-selftest`, `make check-floorplan-fault` | each of the project's checks on a bad input, where it must fail |
| `bash .ci/run` | everything that CI runs |

`build/` may be a link to a cache folder; every result in it is rebuilt
from the committed files.

## Hand-off

The top-level owner receives the GDS, the L-shaped abstract and the
outline DEF, the final netlist, the SPEF, the Liberty views, the
constraints and the technology script. doc/integration.rst gives the
placement grid, the pins, the clock latencies, the port budgets and how to
time the views in plain OpenSTA. `make handoff` after `make signoff`
rebuilds every view from a clean checkout.

## Release 1.1

Release 1.1 is the hand-off of the strap track ECO's database at run 22's
figures (runs, Release 1.1), with the views under
`build/flow/handoff/straps/` and the text views committed in
`views/straps/`. It contains the same views as release 1.0, listed below.
Its abstract obstructs M7 everywhere over the L except each strap's 1.2 um
track width and the spacing beside it, where the supply pins stand.

The release commit is cc5a9ca. To rebuild the release, check out that
commit into a fresh folder with an empty `build/` and run:

```
make signoff FLOW_CORES=8
make release-manifest FLOW_VARIANT=straps RELEASE_MANIFEST=runs/release_1_1_manifest.rst
```

`make signoff` writes release 1.1's views with `make handoff
FLOW_VARIANT=straps`, and `signoff run signoff/venc_straps.toml` compares
the text views with the committed ones under `[[rebuilt]]`. Compare the
manifest with the release 1.1 manifest (runs, Release 1.1 manifest). At
the release commit the manifest is titled "Release manifest", because the
title option came later (commit 71b87a5), and the rest is the same. The
GDS and the SPEF carry the date of the build, so compare those two by
content rather than by checksum.

## Release 1.0

Release 1.0 is the hand-off of this block at run 20's figures (runs,
Release 1.0), with the views under `build/flow/handoff/base/` and the text
views committed in `views/`. It contains:

| view | file under `build/flow/handoff/base/` | committed copy |
|---|---|---|
| layout | `venc.gds` | none |
| abstract and outline | `venc.lef`, `venc_outline.def` | `views/` |
| final netlist and parasitics | `venc.v`, `venc.spef` | none |
| timing views at SS, TT and FF | `venc_SS.lib`, `venc_TT.lib`, `venc_FF.lib` | `views/` |
| constraints of `func` and `shift`, for all corners and for each | `venc_func*.sdc`, `venc_shift*.sdc` | `views/` |
| technology script | `make_platform.tcl` | `scripts/` |

The release commit is a867529. To rebuild the release, check out that commit into a fresh folder
with an empty `build/` and run:

```
make signoff FLOW_CORES=8
make handoff
make release-manifest
```

The flow repeats exactly at a fixed thread count, so the views then equal
the committed ones, which `signoff run` compares under `[[rebuilt]]`.
`make release-manifest` writes the size and SHA-256 checksum of every view
and the GDS layers with their shape counts to runs/release_manifest.rst,
for a comparison with the release manifest (runs, Release manifest). The
GDS and the SPEF carry the date of the build, so compare those two by
content rather than by checksum.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; top `venc` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the top-level testbench |
| `model/` | bit-exact reference model, decoder and case generator |
| `tests/` | generated cases, model tests, unit tests, the checks' bad-input tests, the hand-off comparison and read-back |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl for each stage, and the picture scripts |
| `scripts/` | the platform script, the hand-off, and the project's own checks and reports |
| `views/` | the text views of the hand-off, written by `make handoff`, release 1.0's and in `views/straps/` release 1.1's |
| `eco/` | the strap track ECO and its check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | records of the runs that decided something |
