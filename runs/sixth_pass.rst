Sixth pass: make signoff from clean checkouts
=============================================

Runs 11 and 12 are each one ``make signoff`` from a clean checkout on
8 threads, run 11 at commit f711ba4 and run 12 at commit 97c366d. Run 10
had reached SIGNOFF PASS stage by stage, and these runs were to repeat it
in one build. Neither did. Run 11 stopped at global routing, and run 12
reached GDS and the sign-off with misses in the register file.

Placement does not repeat
-------------------------

The floorplan databases of run 10, run 11 and run 12 are equal byte for
byte, but global placement is not. The placer's iteration log is the same
line for line, while its final slack and the database differ:

======= ====================== =================== ==============================
run     global placement WNS   cells and area      clock tree, after repair
======= ====================== =================== ==============================
10      -534.7 ps              14,128.7 um2        -65.6 ps, hold +7.8 ps
11      -536.1 ps              14,128.8 um2        -24.4 ps, hold -30.7 ps
12      -535.5 ps              14,128.9 um2        -60.2 ps, hold -20.7 ps
======= ====================== =================== ==============================

Each run was made in a checkout at another path, at the same commit of the
placement scripts and the same thread count, so a run at a fixed thread
count repeats only within a few picoseconds at placement, and the stages
after it must stand such changes.

Run 11: overflow on an incremental route
----------------------------------------

The full global route of run 11 had no overflow (18.3% of the resources).
The stage's repair then added 70 slew buffers on 44 nets, and the
incremental route that followed stopped the run after 1,937 s::

    [ERROR GRT-0116] Global routing finished with congestion.

Sixteen gcells were one or two tracks over capacity, all horizontal, at
x 178 to 183 um and y 55 to 69 um. That is the 6 um channel between the
two coefficient queues and the lower edge of the upper queue, where only
M6 runs horizontally over the macro. The nets there include the root nets
of the register file's clock gates (``clknet_0_u_regs.g_slot[0].g_group[6].group_clk``
and others).

Commit 97c366d let the incremental routes of the stage and of the repair
sessions go on over such overflow (``-allow_congestion``), and had the
functional session route every net again after its repairs. Run 11's
tree, taken on through global routing with that commit, ended with no
overflow, but the full route after the repairs took setup from -13.5 to
-47.9 ps and hold from -4.8 to -40.2 ps.

Run 12: misses in the register file
-----------------------------------

Run 12 at commit 97c366d took 9,167 s to the end of the own checks. Its
global route stage had no overflow at all, so the change mattered only
through the full route after the functional session's repairs.

======================= ===================== ===================== ============================================
stage                   before repair         after repair          notes
======================= ===================== ===================== ============================================
clock tree              -128.4 ps / -13.8 ns  -60.2 ps / -9.58 ns   hold -20.7 ps; clock slew step 16 buffers,
                                                                    worst 133.6 ps; shift step -96.5 to
                                                                    +10.0 ps with 583 buffers
global route            --                    met, +9.4 ps          no overflow, 18.3% used, 832,280 um;
                                                                    66 slew and 784 hold buffers
shift session           hold -6.7 ps          hold +10.0 ps         71 hold buffers
functional session      -4.6 ps, hold         -61.1 ps / -0.57 ns,  57 clock slew buffers, worst clock pin
                        -15.9 ps              hold -44.0 ps         139.4 ps; 184 hold buffers; full route
                                                                    after the repairs, no overflow
detailed route          --                    --                    57 min, 0 violations
ECO                     -63.8 ps, hold        -63.8 ps, hold        603 threshold voltage swaps; shift hold
                        -46.2 ps              -46.3 ps              -7.5 to +3.1 ps; no reroute asked for
======================= ===================== ===================== ============================================

The detailed route started at -61.1 ps of setup, against the rule of
starting only with timing nearly met, because ``make signoff`` runs every
stage without a stop on slack. The sign-off gave::

    FAIL  electrical   7 of 13 items passed, 294 s
          fail slew/func/SS: 12 pins over; worst u_regs.g_quant[18].u_deadzone_gate.u_icg/ENA 0.3533 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 299 s
          fail setup/func/SS: -0.045102 ns (at least 0), u_bridge.req_addr[10]$_DFFE_PP_/QN to u_regs.g_quant[18].u_deadzone_gate.u_icg/ENA; 10 of 31455 endpoints miss
          fail hold/func/FF: -0.042385 ns (at least 0), u_regs.set_quant[717]$_DFF_P_/QN to u_regs.g_slot[0].g_group[13].copy[45]$_DFF_P_/SI; 169 of 31442 endpoints miss
    FAIL  clocks       14 of 16 items passed, 564 s
          fail slew/func/TT: 150.85 ps (at most 60), u_regs.g_quant[8].deadzone[15]$_DFF_P_/CLK; 29 of 15222 pins over
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL venc (not signed off): 25 passed; failed: slack, clocks, electrical, record

Routing, DRC, LVS, IR drop (the run's power 93.35 mW), gate simulation,
equivalence, crossings, coverage and mutants passed. The scan shift, the
four-state simulation, the GDS layer check and the floorplan check passed
(eight chains of 1,902 or 1,903 flops).

Every miss lies in the register file beside the coefficient queues. The
slowest clock pin's leaf net is driven from x 173.0 um, west of the lower
queue (x 175.5 to 183.8 um, y 22.8 to 56.4 um), and five of its seven
flops stand east of it, at x 185.8 to 189.5 um::

    clkbuf_1_1__f_u_regs.g_quant[8].deadzone_clk BUFx12  173.0 53.5
    u_regs.g_quant[8].deadzone[11]$_DFF_P_      SDFHx1  185.8 43.2
    u_regs.g_quant[8].deadzone[15]$_DFF_P_      SDFHx1  189.5 54.8

The wire must cross the queue on M6 or pass the congested channel above
it. On the global routes such a sink of the same register file
(``u_regs.g_slot[0].g_group[13].copy[45]``) saw 150.6 ps of slew and
50.0 ps of wire delay at FF, and that late capture clock is the worst hold
miss. The data slew and setup misses are at the deadzone clock gates of the
same register file; their nets were not traced. The clock slew step
buffers a group of slow loads from its own side, but each new buffer's
input still crosses the macro.

The register file lies across the queue column in every run alike. Of
its named cells (flops and clock gates) at placement, 2,240 stand west of
the queues, 3,336 east and 28 between their edges, in run 10 and run 12
alike (run 11 moves one flop), and all 146 of its clock gates stand east
of x 175.4 um. Run 10 met clock pin slew with the same spread; why its
tree's leaves crossed less was not traced.

Full route before the repairs
-----------------------------

Commit 5eb0851 moves the full route to the start of the functional
session, ahead of its repairs, and makes each session report the gcells
over capacity that its incremental routes leave. Commit 15e4862 stops the
flow before detailed routing where the functional session leaves any.
On run 11's tree on 6 threads:

=============================== ======================= ==========
functional session              setup                   hold
=============================== ======================= ==========
after the full route            -135.9 ps / -7.65 ns    -31.6 ps
after the session's repairs     met                     +5.5 ps
=============================== ======================= ==========

with 737 hold buffers and no gcell over capacity. The clock slew step left
the worst clock pin at 158.3 ps at SS on the global routes, with 60 pins
over 50 ps.

Run 11c takes that database on with ``make route eco final gds`` on
8 threads (5,248 s), then ``signoff run`` and the own checks, in the same
build folder. It is not a ``make signoff`` from a clean checkout. Detailed
routing took 67 minutes to 0 violations. The ECO measured setup +3.8 ps,
hold -4.6 ps and shift hold -0.5 ps, no clock pin over 70 ps at SS and
8 slew and capacitance violations, and swapped 158 LVT cells (hold then
+1.6 ps, shift hold +5.1 ps). The sign-off gave::

    FAIL  electrical   11 of 13 items passed, 294 s
          fail slew/func/SS: 4 pins over; worst _176634_/B 0.3444 ns (at most 0.32), u_encoder.u_quant.dead_zone[0][12]$_DFFE_PP_/SI 0.3324 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 302 s
    PASS  clocks       16 of 16 items passed, 541 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL venc (not signed off): 28 passed; failed: electrical

with setup +15.2 ps at func SS, hold +1.0 ps at FF in both modes, clock
pin slew 38.93 ps at TT, IR drop 1.48% on VDD and 1.29% on VSS at
93.3 mW, and 14,927 um2 of cells. Routing, DRC and LVS passed. The scan
shift, four-state, GDS layer and floorplan checks passed (51.4% of the
L's core, 0% SLVT, 106,994 placed cells). The four slew misses are data
pins that the routing stage left and that the ECO's swaps do not reach,
since they change no drive strength.

Next
----

Run ``make signoff`` from a clean checkout at the current commit, which
has the full route ahead of the last repairs. Repair the data slew misses
that detailed routing leaves, by sizing their drivers in the ECO stage
and routing the changed nets again. Keep the register file on one side of
the coefficient queue column, with a placement region for ``u_regs`` east
of the queues, or move the queues out of its way. The repair with a new
route in the ECO stage (``VENC_ECO_REROUTE=1``) has still to run to the
end once.
