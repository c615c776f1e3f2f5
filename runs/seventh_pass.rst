Seventh pass: slew repair on the last global routes
===================================================

Run 11c failed its sign-off only on the data slew limit, on four pins at
the slow corner. This pass finds why the flow left them, repairs them on
the global routes, and runs ``make signoff`` from two clean checkouts of
the resulting commit (runs 14 and 15).

Cause
-----

The four pins sit on two nets, each driven by a scan flop (SDFHx1) whose
output runs across the coefficient queue column to a load about 60 um
away and carries a scan hop on the way:

======================================= ============ ========== ===================
driver                                  wire cap     loads      slew at SS
======================================= ============ ========== ===================
``u_encoder.u_quant.dead_zone[3][15]``  24.9 fF      3          338.9 to 351.1 ps
``u_regs.set_quant[1012]``              23.8 fF      3          323.2 to 328.0 ps
======================================= ============ ========== ===================

On the global routes that the functional repair session wrote, the same
nets already read 324 to 339 ps against the 320 ps limit. The session
routes every net again before its repairs (commit 5eb0851), and then
repaired clock pin slew, setup and hold, but not data slew. The stage's
own ``repair_design`` had run on the routes from before that full route,
so nothing repaired slew on the routes that went to detailed routing.

Fix
---

Commit c65be07 runs ``repair_design`` with the flow's 20% slew margin
right after the full route of the functional session, and reports the
slew and capacitance violators at the end of the session. On run 11's
tree, taken through the session once more, it buffered 24 nets
(38 buffers, 5 resized cells), and the session ended with no slew or
capacitance violator and no gcell over capacity.

Placement repeats in two ways
-----------------------------

Runs 14 and 15 are each one ``make signoff`` from a clean checkout at
commit c65be07, run 14 on 8 threads and run 15 on 6. Their global
placement databases are equal byte for byte to those of earlier runs, but
not to each other: run 14 has run 12's placement and run 15 has run 11's,
although runs 11 and 12 both ran on 8 threads.

======= ========= ========== ======================= =============================
run     commit    threads    clock tree, after       same placement as
                             repair (setup, hold)
======= ========= ========== ======================= =============================
11      f711ba4   8          -24.4 ps, -30.7 ps      run 15
12      97c366d   8          -60.2 ps, -20.7 ps      run 14
14      c65be07   8          -60.2 ps, -20.7 ps      run 12
15      c65be07   6          -24.4 ps, -30.7 ps      run 11
======= ========= ========== ======================= =============================

The thread count does not choose between them, and what does was not
found. A ``make signoff`` at one commit can therefore end on either
placement, and the flow after placement has to close both.

Run 14: run 12's placement on the new flow
------------------------------------------

Run 14 took 12,410 s to the end of the own checks. Against run 12, which
had the same placement and the full route after the last repairs:

======================= ============================ ============================
figure                  run 12 (97c366d)             run 14 (c65be07)
======================= ============================ ============================
functional session      -61.1 ps, hold -44.0 ps      -31.6 ps / -0.11 ns, hold
after its repairs                                    +5.4 ps, no gcell over
detailed route          57 min, 0 violations         70 min, 0 violations
ECO (own extraction)    -63.8 ps, hold -46.3 ps      -41.7 ps, hold +4.7 ps after
                                                     195 swaps, no slew miss
sign-off setup          -45.1 ps, 10 endpoints       -28.0 ps, 3 endpoints
sign-off hold           -42.4 ps                     +4.45 ps at FF
clock pin slew at TT    150.85 ps, 29 pins over      45.50 ps
data slew at SS         12 pins over                 none
======================= ============================ ============================

The sign-off gave::

    FAIL  slack        35 of 37 items passed, 528 s
          fail setup/func/SS: -0.028049 ns (at least 0), u_bridge.req_addr[4]$_DFFE_PP_/QN to u_regs.resp_rdata[6]$_DFFE_PP_/D; 3 of 31455 endpoints miss, by 0.0365 ns in all
    SIGNOFF FAIL venc (not signed off): 25 passed; failed: slack, clocks, electrical; open: record

The clocks and electrical checks and the hold item failed only on their
pending rows, under which nothing failed any more. The scan shift, the
four-state simulation, the GDS layer check and the floorplan check passed
(51.5% of the L's core, 0% SLVT, 107,680 placed cells).

The setup miss is the register read path from the bridge's address to the
read data register. Its 14 cells are mostly RVT, and the worst stage is a
BUFx4 (RVT) clone driving 11 loads in 160 ps::

    11   10.3312    0.0479    0.1605    0.7858 v clone21662/Y (BUFx4_ASAP7_75t_R)
    ...
                                         -0.0280   slack (VIOLATED)

On the global routes, the functional session's setup repair ended at
+6.3 ps (it aims at +20 ps) and its 1,122 hold buffers and the incremental
route after them left -31.6 ps, which detailed routing kept.

Run 15: stopped by the memory limit
-----------------------------------

Run 15 ran beside run 14 on the same machine. Its functional session on
the global routes, on run 11's placement, ended like run 11c's but with
the slew repair (28 nets, 48 buffers, 6 resized cells), with setup met,
hold +5.5 ps and no gcell over capacity. Its detailed routing was then
killed by the kernel after 72 minutes, in the third optimization
iteration at 5,624 violations::

    Out of memory: Killed process 7319 (openroad.bin) total-vm:18601916kB, anon-rss:18110820kB

The router held 18.1 GB while run 14's final stages ran, and the two runs
together went past the machine's 47 GB. Detailed routing of this block
peaks near 19 GB, so two ``make signoff`` runs must not reach routing or
the final stage at the same time. Run 15 has no sign-off figures.

Setup swaps in the ECO
----------------------

Commit eea7f56 makes the ECO stage swap RVT cells for their LVT twins on
the setup paths below 5 ps, after its hold swaps, where each output of the
cell keeps 15 ps of hold slack in both modes. The twins share footprint
and pins, so the routed wires stand. Run 14's routed database was taken
through the ECO of that commit, then the final and GDS stages, in the same
build folder:

=============================== ====================== ======================
figure                          ECO of c65be07         ECO of eea7f56
=============================== ====================== ======================
ECO's own setup                 -41.7 ps               +2.2 ps
ECO's own hold, func and shift  +4.7 ps, +4.7 ps       +4.7 ps, +4.7 ps
swaps                           195 LVT to RVT         195 LVT to RVT,
                                                       74 RVT to LVT
sign-off setup at func SS       -28.0 ps               +5.6 ps
sign-off hold at FF             +4.45 ps               +4.45 ps
=============================== ====================== ======================

The second round found no further candidate. With the pending rows under
which nothing failed taken out (commit 47e5f7a), ``signoff run
signoff/venc.toml --record`` on that database gave::

    SIGNOFF PASS venc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.63 ps at func SS, hold +4.45 ps at FF in both modes, clock
pin slew 45.50 ps at TT, IR drop 1.48% on VDD and 1.29% on VSS at
93.33 mW, 14,977 um2 of cells and no DRC or LVS error. The scan shift, the
four-state simulation (794 core and 300 fabric cycles), the GDS layer
check and the floorplan check passed (51.5% of the L's core, 0% SLVT).
The record file now holds these figures.

What was not run
----------------

The current flow has not run as one ``make signoff`` from a clean
checkout. Run 11's placement has not been through detailed routing with
the current flow, and run 15, which had it, stopped for lack of memory.
Why global placement lands on one placement or the other was not traced.
The register file still lies across the queue column in both placements.

Next
----

Run ``make signoff`` from a clean checkout at the current commit, alone on
the machine, and record which placement it lands on.
