Fifth pass: repair on the global routes
=======================================

Run 10 rebuilds run 9's design on a new machine, stage by stage in one
build folder, on 8 threads: synthesis to placement and the clock tree
with the flow of commit deada94, then global routing, detailed routing and
the later stages with the repair sessions of commit c7691f6. It carries
the fixes that run 9's misses asked for. Placement came out as in run 9 to
the last figure (14,128.7 um2 of cells, 49.8% of the L). The tree stage
ran the clock slew step before commit c7691f6 changed it to grouped
loads, so ``make signoff`` at that commit repeats run 10 up to the tree's
slew buffers and not beyond.

Changes
-------

=============================== ======================================= ==============================================
miss in run 9                   cause                                   change
=============================== ======================================= ==============================================
clock pin slew 111.0 ps at TT,  the clock slew step judged the tree on  a functional session after global routing
36 pins                         placement wires, where the worst pin    buffers the slow clock pins, grouped by
                                read 46.7 ps; the global routes give    place, on the global routes
                                137.4 ps on 29 leaf nets
hold in shift at FF, -4.6 ps    no step after the tree repaired hold    a shift session after global routing
                                under the shift constraints             repairs hold on the global routes
hold in func at FF, -3.7 ps     repair leaves a few endpoints           each endpoint below 5 ps gets a buffer in
                                (RSZ-0064)                              front of its pin where setup has room
setup at func SS, -23.7 ps      extraction took the worst path 17 ps    the global route stage repairs setup to
                                below its global route slack            +20 ps
=============================== ======================================= ==============================================

The clock slew step first buffered all slow loads of a net from their
mean location, in up to three rounds. On global routes the loads stayed
slow, because a flop that placement had left 44 um from the rest of its
leaf (``u_regs.g_slot[1].g_group[9].copy[10]``) was as far from the new
buffer as from the old one, and each round hung another buffer in front
of the last (72 buffers on 24 nets). That database was dropped, and the
step now groups a net's slow loads that lie within 10 um of each other
and buffers each group once. A first version of the functional session
also stopped with a floating-point exception in ``insert_buffer`` while
the resizer estimated on global routes, so the new nets are estimated on
placement until they are routed.

Results by stage
----------------

Setup is core_clk at the slow corner (WNS / TNS), hold the worst of both
corners, each the run's own figure at that stage.

======================= ===================== ===================== ============================================
stage                   before repair         after repair          notes
======================= ===================== ===================== ============================================
detailed placement      -170.4 ps / -14.9 ns  met                   14,128.7 um2 of cells, 49.8% of the L
clock tree              -133.6 ps / -14.6 ns  -65.6 ps / -7.86 ns   hold +7.8 ps; setup repair ended at +0.6 ps,
                                                                    and the 1,009 hold buffers that followed
                                                                    took it to -65.6 ps; shift step -92.7 to
                                                                    +10.0 ps with 275 buffers
global route            -158.4 ps / -44.2 ns  +14.7 ps              no overflow, 18.4% used, 836,664 um,
                                                                    627 hold buffers
shift session           --                    hold +3.7 to +10.0 ps 23 hold buffers
functional session      hold -10.3 ps         +13.6 ps / 0,         51 clock slew buffers, 121 hold buffers,
                                              hold +5.1 ps          30 hold delay buffers; worst clock pin
                                                                    49.9 ps at SS
======================= ===================== ===================== ============================================

The functional session's figures are from a fresh session on its saved
database. Within the session, the estimate after the incremental global
route still showed the pins as slow; a new session on the same database
found none above 50 ps.

Detailed routing on 8 threads took 71 min to 0 violations, beside a
second routing on 6 threads of the dropped database. ``make final`` and
``make gds`` followed.

Sign-off
--------

``signoff run`` on the final database (``-D flow_variant=pre``, a copy of
the final database and GDS) gave SIGNOFF FAIL with 26 checks passed. Slack
and clocks failed on the pending rows that nothing failed under any more
(setup, functional hold and clock pin slew), and on one shift hold
endpoint; the record failed on run 9's setup figure::

    FAIL  slack        35 of 38 items passed, 384 s
    FAIL  clocks       16 of 17 items passed, 762 s
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL venc (not signed off): 26 passed; failed: slack, clocks, record

=========== ==================================================================
check       result
=========== ==================================================================
slack       setup met in both modes at every corner, worst +19.6 ps at
            func SS; hold met in func (+3.1 ps at FF); hold in shift at FF
            -3.6 ps, 1 of 31,449 endpoints
clocks      clock pin slew 43.8 ps at TT against 60 ps
electrical  pass, no slew or capacitance miss, every port behind a buffer
routing     pass, 0 violations, 655,659 um, 1,109,133 vias
drc, lvs    pass, nothing beyond the 55,533 stock markers
ir, power   pass, 1.48% (10.4 mV on VDD) and 1.29% on VSS at the
            workload's 93.2 mW
rtl, equiv  pass, 20 of 47,131 compare points on 20,000 random cycles
coverage    99.5% of lines, 98.9% of branches
mutants     30 of 30, 19 of 20 in control (survivor 100, as before)
=========== ==================================================================

Against run 9, setup at func SS went from -23.7 to +19.6 ps, functional
hold at FF from -3.7 to +3.1 ps, shift hold at FF from -4.6 ps on 5
endpoints to -3.6 ps on 1, and clock pin slew at TT from 111.0 to
43.8 ps. The cell area grew from 14,794 to 14,909 um2.

The last endpoint is a fabric-to-core D path of the register bridge::

    0.1499 ^ u_ahb.req_addr[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.2466 v u_bridge.req_addr[7]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
    0.2340 ^ u_bridge.req_addr[7]$_DFFE_PP_/CLK
   -0.0036   slack (VIOLATED)                    (shift, FF)

In shift one tester clock drives both trees, and at FF the core tree
reaches the bridge register 84 ps after the fabric tree reaches the AHB
register. The shift session on global routes left this path at +10.0 ps,
and the flow's own extraction of the routed database at +0.2 ps.

With the pending list brought up to these misses, ``signoff run
signoff/venc.toml --record`` on the same database gave::

    SIGNOFF OPEN venc (not signed off): 27 passed; open: slack

and wrote ``runs/signoff.csv``.

The own checks passed on the same database: all eight chains shift
(1,902 or 1,903 flops), the four-state simulation (794 core and 300 fabric
cycles), no shape above M7, and the floorplan check at 51.4% of the L's
core with 0% SLVT and 106,889 placed cells.

ECO
---

On run 10's routed database the ECO stage measured setup +0.5 ps, hold
+2.2 ps and shift hold +0.2 ps on the flow's own extraction. Its first
versions went on to repair by buffering and stopped three times before
any change:

* the fanout violation count stopped the timer with a segmentation fault,
  since no fanout limit is set; the count was dropped;
* ``repair_timing`` stopped with a segmentation fault in the global
  router, which was not set up, since the resizer estimates the nets it
  changes on global routes when extracted parasitics are read;
* after ``global_route -start_incremental``, and again after a new
  ``global_route``, it stopped on routes rebuilt from the routing stage's
  guides (``RSZ-0074 ... found route to 1 pins, expected 31``); the global
  router had routed none of the nets, since each still had its wires.

Since the misses are a few picoseconds of hold, the ECO now first slows
every path that comes within 5 ps of hold in either mode by swapping its
LVT cells for their RVT twins, which have the same footprint and pins, so
that every wire stays. A cell is swapped only where its outputs keep 30 ps
of functional setup slack, and a swap that a failing setup path then runs
through is taken back::

    venc eco: round 1, 64 LVT cells on paths below 5 ps of hold, 64 swapped
    venc eco: round 2, 1 LVT cells on paths below 5 ps of hold, 1 swapped
    venc eco: round 3, 0 LVT cells on paths below 5 ps of hold, 0 swapped
    venc eco: 1 swaps taken back for setup, 64 kept
    venc eco: setup 0.5 ps, hold 2.7 ps, shift hold 6.0 ps, 0 slew and capacitance violations, 0 slow clock pins
    venc eco: nothing fails after 64 threshold voltage swaps, the routed wires stand

Before the take-back, one swap had taken setup to -2.2 ps. The repair by
buffering, which clears every signal wire and routes the block again, now
runs only with ``VENC_ECO_REROUTE=1`` and has not yet run to the end.

``make final gds`` and ``signoff run`` on the swapped database passed
slack in every mode and corner (setup +19.6 ps at func SS, hold +4.3 ps at
FF in both modes), and the own checks passed, but the layout was no longer
the routing stage's::

    FAIL  routing      6 of 15 items passed, 1402 s
          fail rules/Corner_Spacing/M2: 45 ...  M3: 57 ...  M4: 62 ...  M5: 13 ...
    FAIL  drc          2 of 8 items passed, 1412 s
          fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS
          fail rule/V1.M2.EN.2: 38218 of 'enclosure of V1 by M2 on one side : 5nm'
    FAIL  lvs          6 of 7 items passed, 426 s
    SIGNOFF FAIL venc (not signed off): 25 passed; failed: routing, drc, lvs, slack

The violations lie all over the block, far from the 64 swapped cells, so
the database that the ECO session wrote after extracting the wires and
swapping cells differs from the one it read in more than the swaps. The
failing slack item of that run is only the pending row that nothing
failed under any more.

The sign-off's routing report of that run also noted::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

A DEF of run 10's routed database written before and after
``extract_parasitics`` in one session shows the loss. The router's
patches are gone and every net's wire is written again, with the same
vias:

=================== ============ ===================
DEF of 5_3_fillcell before RCX   after RCX
=================== ============ ===================
``RECT`` patches    164,585      269
lines               2,649,190    932,613
via references      1,192,651    1,192,651
=================== ============ ===================

The patches are the short pieces of metal that the detailed router adds
for minimum area, end-of-line and enclosure rules, which matches the
V1 enclosure and corner spacing markers and the M2 shapes missing from the
GDS. The ECO's repair path by buffering now writes its database before it
extracts the new wires, and copies the routed database unchanged when the
repair changes nothing.

Swaps in a session of their own
-------------------------------

The same 64 swaps were then written into the routing stage's database by a
session that only reads the database, swaps the masters and writes it,
followed by ``make final gds``. The ECO stage now works so: its timing
session writes the swaps to a list, and a second session applies them.
The cell masters and places that ``make eco`` then wrote equal those of
this database, all 267,249 instances. On it, ``signoff run`` from a second
checkout (where the lock item is not applicable) gave::

    PASS  slack        36 of 36 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  routing      7 of 7 items passed, 766 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS venc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +19.6 ps and hold +4.3 ps, and the shift, GDS layer and
floorplan checks passed on it. The four-state simulation runs on the RTL
and passed above. The pending row for shift hold was taken out.

Next
----

Run ``make signoff`` from a clean checkout at this commit, with the ECO in
it, for the sign-off that the project's rule asks for. The repair
by buffering and a new route (``VENC_ECO_REROUTE=1``) has still to run to
the end once.
