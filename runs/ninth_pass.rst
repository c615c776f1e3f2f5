Ninth pass: a flow that repeats
===============================

Runs 14, 15 and 16 started from the same synthesis and floorplan and fell
on three different placements, so a run of ``make signoff`` was not
certain to end where the last one had. This pass finds the cause, fixes it
in the placement hook, shows that two runs of the fixed flow agree through
global routing, and signs off one clean ``make signoff`` of it (run 17).

Cause
-----

The eighth pass had put the difference on the multi-threaded placer. The
logs say otherwise. The twelve logs of stage 3_3 on the same input
(3_2_place_iop.odb) that are still on disk, at one and at eight threads,
from run 16, the eighth pass's copies and this pass, are the same line for
line through the end of global placement (the same HPWL at every
iteration, the same final area). They part only after the stage's hook has
run, in its last report::

    run 16, placement A                    wns max -534.5   tns max -582645.6
    copies, placement C                    wns max -535.5   tns max -585109.1
    copies, placement B                    wns max -536.1   tns max -586751.7

The hook moves the eight loads of ``core_rst_n`` next to the pin and stacks
them one row apart, in the order of ``lsort -unique`` over the list of
loads. That list held the instances' object handles, whose text contains
a memory address, and the address changes from one process to the next.
The order of the stack, and with it the scan stitch and every later
stage, therefore followed the process's memory layout.

Fix
---

The hook now keeps the loads' names and stacks them in name order (commit
46375d2). The placer's thread count stays at eight, since it was never the
cause. A trial that ran stage 3_3 on one thread was stopped once the logs
showed this.

Placement repeats
-----------------

Two clean checkouts of commit 46375d2 ran the flow side by side (run 17,
``make signoff``, and a second build through ``make place``, ``make cts``
and ``make grt``), and a third copy ran stage 3_3 alone in a later batch:

======================================== ============ ============ ============
database                                 run 17       second build third copy
======================================== ============ ============ ============
3_3_place_gp.odb                         29291ff1     29291ff1     29291ff1
3_5_place_dp.odb                         f5772a23     f5772a23     --
4_1_cts.odb                              a89c96c9     a89c96c9     --
4_cts.odb, after the shift hold step     f4c55f56     f4c55f56     --
5_1_grt.odb, after both repair sessions  see below    see below    --
======================================== ============ ============ ============

The figures are MD5 digests. The two global route databases differ in
their bytes, but the DEF and the route guides written from them are the
same, byte for byte, and so is every line of the three global route logs
apart from run times. Detailed routing and the stages after it were not
run twice, because two detailed routes do not fit in the machine's memory
at once.

Run 17
------

Run 17 is one ``make signoff FLOW_CORES=8`` from a clean checkout at
commit 46375d2, with an empty build folder, in 11,368 s. The second
build ran beside it for its first 75 minutes, and a CI run for its first
25. It was alone from detailed routing on. Every step passed::

    SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan-shift
    PASS four-state
    PASS gds-layers
    PASS final-floorplan
    SIGNOFF TARGET: every step passed

The record check passed, so runs/signoff.csv (run 14 with the ECO's setup
swaps) still holds figures within 2% of this run's, and it was not
written again.

The placement is a new one, since the reset loads now stand in another
order. It came out of the clock tree further from closure than run 16's,
and the later stages closed it without a change:

================================ ============================ ============================
stage                            run 16                       run 17
================================ ============================ ============================
clock tree, after repair         -17.2 ps / -0.20 ns,         -67.8 ps / -8.75 ns,
                                 hold -22.0 ps                hold +7.8 ps
shift hold step                  +10.1 ps                     +10.1 ps
functional session on routes     setup met, hold +5.0 ps,     setup met, hold +5.1 ps,
                                 461 hold buffers             827 hold buffers
detailed route                   70 min, 0 violations,        62 min, 0 violations,
                                 19.0 GB                      19.1 GB
ECO (own extraction)             setup +6.3 ps, then 45       setup -27.8 ps on one
                                 hold swaps                   endpoint, hold -0.5 ps,
                                                              then +10.2 ps and +5.6 ps
                                                              after 26 hold and 33
                                                              setup swaps
sign-off                         setup +7.66 ps,              setup +13.2 ps,
                                 hold +4.07 ps                hold +5.51 ps
================================ ============================ ============================

Sign-off figures
~~~~~~~~~~~~~~~~

=============================== ==========================================
figure                          run 17
=============================== ==========================================
setup, func SS                  +13.2 ps, ``pix_tvalid`` to ``u_encoder.u_tile_buf.tile_addr[21]``
setup, func TT and FF           +139.0 ps, +201.3 ps
hold, func FF                   +5.91 ps
hold, shift FF                  +5.51 ps
clock pin slew at TT            40.6 ps, 0 of 15,222 pins over 60 ps
port skew, core_clk at SS       20.3 ps (at most 47.2 ps)
data slew at SS                 281.4 ps worst, 0 pins over 320 ps
IR drop at 93.29 mW             1.48% (10.4 mV) on VDD, 1.29% on VSS
cell area                       14,977 um2, 107,787 cells placed
wire length                     660,418 um
routing, DRC, LVS               0 opens, 0 shorts, 0 violations
coverage                        99.5% of lines, 98.9% of branches
mutants                         30 of 30, 19 of 20 in control
=============================== ==========================================

The own checks: eight chains of 1,902 or 1,903 flops, every bit shifted
through the final netlist; no unknown control output in 794 core and 300
fabric cycles of the four-state simulation; no shape above M7 in the GDS;
51.5% of the L's core in cells and macros, 0% SLVT, every macro R0 or MY,
pins on their edges.

The worst setup path runs from the pixel stream's valid input, with its
420 ps budget, into the tile buffer's address register::

                              0.4200    0.7949 ^ input external delay
     1    1.2635    0.0153    0.0028    0.7977 ^ pix_tvalid (in)
     1    2.3668    0.0101    0.0195    0.8172 ^ hold22062/Y (BUFx6f_ASAP7_75t_L)
     2    6.2320    0.0129    0.0186    0.8358 ^ input567/Y (BUFx12f_ASAP7_75t_L)
     2    1.6215    0.0134    0.0258    0.8616 ^ _099242_/Y (AND2x4_ASAP7_75t_L)
     ...
     2   19.1278    0.0301    0.0269    1.1335 ^ place9280/Y (BUFx6f_ASAP7_75t_L)
                    0.1624    0.0527    1.1861 ^ u_encoder.u_tile_buf.tile_addr[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
                                        0.0132   slack (MET)

``make handoff FLOW_CORES=4`` then wrote every hand-off view from run 17's
database (GDS, abstract with the notch cut out of 17 obstructions,
netlist, SPEF, a Liberty view for each corner, both SDC files and the
platform script).

What was not run
----------------

Detailed routing, the ECO, the final stage and the sign-off ran once. The
hand-off views were not read back into a top-level session. The eighth
pass's placements A, B and C were not taken further, since the fixed hook
gives none of them.
