Eighth pass: one clean ``make signoff`` at the current flow
===========================================================

Run 16 is one ``make signoff FLOW_CORES=8`` from a clean checkout at
commit 65fcae1, alone on the machine, with an empty build folder. It built
every stage to GDS, the ECO included, then ran the sign-off and the
project's own checks, in 11,513 s. Every step passed::

    SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan-shift
    PASS four-state
    PASS gds-layers
    PASS final-floorplan
    SIGNOFF TARGET: every step passed

This is the first run that meets the project's rule for sign-off: SIGNOFF
PASS and the own checks passing, from one ``make signoff`` on a clean
checkout. The record check passed too, so runs/signoff.csv (run 14 with the
ECO's setup swaps) still holds figures within 2% of this run's.

Stages
------

Global placement gave a third placement, neither run 11's nor run 12's
(see below). The stages after it closed it without a change to the flow:

======================= ==========================================
stage                   run 16
======================= ==========================================
clock tree, after       -17.2 ps / -0.20 ns, hold -22.0 ps, then
repair                  shift hold +10.1 ps after the shift step
functional session on   setup met, hold +5.0 ps, 461 hold buffers,
the global routes       21 slew buffers on 13 nets, no gcell over
                        capacity
detailed route          70 min, 0 violations, 19.0 GB peak
ECO (own extraction)    setup +6.3 ps, hold +0.4 ps, then +5.1 ps
                        in both modes after 45 LVT to RVT swaps,
                        no setup swap needed
sign-off                setup +7.66 ps at func SS, hold +4.07 ps at
                        shift FF
======================= ==========================================

Sign-off figures
----------------

=============================== ==========================================
figure                          run 16
=============================== ==========================================
setup, func SS                  +7.66 ps, ``bs_tready`` to ``u_coder.u_pack.bs_tdata[18]``
setup, func TT and FF           +130.7 ps, +198.8 ps
hold, func FF                   +5.15 ps
hold, shift FF                  +4.07 ps, ``u_ahb.req_addr[4]`` to ``u_bridge.req_addr[4]``
clock pin slew at TT            44.75 ps, 0 of 15,222 pins over 60 ps
port skew, core_clk at SS       21.9 ps (at most 47.2 ps)
data slew at SS                 259.6 ps worst, 0 pins over 320 ps
IR drop at 93.29 mW             1.48% (10.4 mV) on VDD, 1.29% on VSS
cell area                       14,927 um2, 107,038 cells placed
wire length                     656,410 um
routing, DRC, LVS               0 opens, 0 shorts, 0 violations
coverage                        99.5% of lines, 98.9% of branches
mutants                         30 of 30, 19 of 20 in control
=============================== ==========================================

The own checks: eight chains of 1,902 or 1,903 flops, every bit shifted
through the final netlist; no unknown control output in the four-state
simulation; no shape above M7 in the GDS; 51.4% of the L's core in cells
and macros, 0% SLVT, every macro R0 or MY, pins on their edges.

The worst setup path is the bitstream ready input into the packer, with
its 470 ps budget against the port registers' clock::

                              0.4700    0.8384 v input external delay
     1    0.6544    0.0150    0.0014    0.8398 v bs_tready (in)
     1    0.7261    0.0113    0.0303    0.8701 v input512/Y (BUFx2_ASAP7_75t_R)
     3    2.1515    0.0186    0.0337    0.9038 v hold21733/Y (BUFx2_ASAP7_75t_R)
     2    1.5666    0.0335    0.0229    0.9267 ^ _125966_/Y (NOR2x1_ASAP7_75t_R)
     2    1.5474    0.0270    0.0279    0.9546 v _125970_/Y (NOR2x1_ASAP7_75t_R)
     2    5.7397    0.0395    0.0503    1.0048 v _125971_/Y (AND2x2_ASAP7_75t_R)
    47   28.8142    0.0645    0.0499    1.0548 v place9585/Y (BUFx5_ASAP7_75t_L)
     1    2.1964    0.0304    0.1354    1.1902 v _126266_/Y (OA211x2_ASAP7_75t_R)
     1    0.5542    0.0148    0.0388    1.2290 v _126267_/Y (AO21x1_ASAP7_75t_R)
                    0.0148    0.0000    1.2291 v u_coder.u_pack.bs_tdata[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    ...
                                        0.0077   slack (MET)

Global placement is not repeatable
----------------------------------

Run 16's global placement database differs from both placements seen
before. To find what chooses the placement, stage 3_3 was run again on run
16's own input (3_2_place_iop.odb, the same bytes in every copy), each copy
in a build folder of its own:

=================================== ========= ============ ==============
copies                              threads   elapsed      placement
=================================== ========= ============ ==============
run 16 (``make signoff``)           8         630 s        A
two copies side by side             3         660 s        B
two copies side by side             8         709-716 s    C
three copies side by side, build    8         535-537 s    B
folder paths of 24, 25 and 29
characters
two copies side by side             1         597-599 s    B
=================================== ========= ============ ==============

Copies started together agree with each other, but copies at the same
thread count and input fall on different placements in different batches,
and the build folder's path does not choose either. The conclusion drawn
here, that the multi-threaded placer does not repeat, was wrong: the ninth
pass found the placer's output the same in every copy and the difference
in the stage's own hook (Ninth pass, section Placement repeats).
The flow after placement has now closed three different placements (run 11c with
an older flow, run 14 once the ECO had its setup swaps, and run 16).

What was not run
----------------

Run 16 was not repeated, and placements B and C have not been taken past
global placement. Where run 16 placed the register file relative to the
queue column was not looked at.
