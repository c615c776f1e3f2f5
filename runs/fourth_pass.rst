Fourth pass: the frozen outline
===============================

Run 9 is ``make signoff`` from a fresh clone of commit f7d905f with an empty
build folder, on 6 threads, beside run 8. It is the first run on the frozen
outline (284.202 x 216.0 um, L core 49,263 um2) and carries the fixes that
runs 7 and 8 asked for. It took 2 h 51 min to the end of the own checks.
A first attempt at 53fd498 stopped at global placement::

    venc scan: 15220 scan flops, 9 synchronizer first stages
    [ERROR FLW-0906] every flop of a run is a synchronizer's first stage

On the new placement one chain's fabric flops were all first stages, so no
order of them could end the run on a later stage. The stitch now hands such
a run to the longest run of its clock (``1 first stages moved from chain 1
to chain 0``), and the chains stay within 5% (1,902 or 1,903 flops).

Changes
-------

============================== ====================================== ==========================================
miss in runs 7 and 8           cause                                  change
============================== ====================================== ==========================================
setup at the slot clock gates, ``pix_tvalid`` reached the enables of  the register block acts on a first beat
-53.2 ps and -64.4 ps          gates that the tree clocks about       one cycle after it is accepted (RTL, with
                               190 ps ahead of their flops            the interface and the unit test)
hold in shift, -102.8 and      the flow repaired hold with the        a step after the tree repairs hold under
-108.9 ps                      functional constraints only            the shift constraints
data slew, 18 and 82 pins      routed slew came out up to 13% above   repair aims 20% below the limit
                               what repair saw at global route
port buffers, 7 and 6 ports    the stitch joined the chains to the    a port buffer at every scan_in and
                               port nets                              scan_out
clock pin slew, 168 and 96 ps  gated leaf nets spanning 41 um were    leaf clusters held to 20 um
                               routed over 168 um of M2 to M4
============================== ====================================== ==========================================

Before the RTL change, moving each slot gate below its subtree was tried on
run 7's tree database with a script: a copy of the gate in front of each of
the 8 leaf buffers of the 42 slot groups (328 copies). The copies saw the
clock at 283 ps instead of 204, but the enable, now with 168 loads a net,
arrived 98 ps later with 104 ps of setup time against 53, and the slack went
from -32.4 to -108.8 ps before repair. The script was not kept.

The shift hold step, tried first on run 7's tree database, took the shift
hold from -105.1 ps (90 endpoints) to +10.0 ps with 369 buffers. In run 9
it went from -89.9 ps (270 endpoints) to +10.1 ps with 573 buffers. The
earlier hold pass with scan enable free and setup violations allowed was
dropped, since the new step covers the same scan hops.

Results by stage
----------------

Setup is core_clk at the slow corner (WNS / TNS), hold the worst of both
corners, each the run's own figure at that stage.

======================= ===================== ===================== ============================================
stage                   before repair         after repair          notes
======================= ===================== ===================== ============================================
detailed placement      -177.5 ps / -14.6 ns  met                   14,129 um2 of cells, 49.8% of the L
clock tree              -129.3 ps / -13.6 ns  -17.2 ps / -0.20 ns   func hold -22.0 ps on scan hops, then the
                                                                    shift step: -89.9 to +10.1 ps
global route            -128.1 ps / -24.4 ns  -6.9 ps / -7.5 ps     no overflow, 18.2% used, 830,044 um,
                                                                    1,112 hold buffers, hold -0.4 ps
detailed route          --                    -39.7 ps / -0.28 ns   0 violations, 653,605 um, 1,098,961 vias
======================= ===================== ===================== ============================================

Against run 8 on the first outline, the tree stage went from -77.8 ps to
-17.2 ps and global route from -100.0 ps to -6.9 ps. Detailed routing took
101 min here against 62 in run 8, on 6 threads against 8. Two passes held
18 violations, and the first stubborn-tile pass, 14 minutes long, cleared
them.

Sign-off
--------

``signoff run`` gave SIGNOFF FAIL with 24 checks passed. The fails were the
pending rows that nothing failed under any more (rtl, electrical) and the
record of run 7's figures; slack and clocks were open::

    OPEN  slack        33 of 36 items passed, 327 s
    OPEN  clocks       14 of 16 items passed, 600 s
    FAIL  electrical   13 of 15 items passed, 309 s
    FAIL  rtl          7 of 8 items passed, 739 s
    FAIL  record       8 of 16 items passed, 0 s

=========== ==================================================================
check       result
=========== ==================================================================
rtl         every item passes: 15,295 of 15,315 register next states
            proved, the rest without a difference in 64 random runs
equiv       pass, 15,220 registers and 1,265 macro inputs
electrical  pass: no slew, capacitance or fanout miss, and every port
            behind a buffer
routing     pass, 0 violations, 653,606 um, 1,098,961 vias
drc, lvs    pass, nothing beyond the 54,465 stock markers
ir, power   pass, 1.48% (10.4 mV on VDD) at the workload's 93.2 mW
slack       setup func SS -23.7 ps (9 endpoints, TNS -0.108 ns); hold func
            FF -3.7 ps (1 endpoint); hold shift FF -4.6 ps (5 endpoints)
clocks      clock pin slew 111.0 ps at TT, 36 of 15,222 pins
=========== ==================================================================

The worst setup path is a register write, from the bridge to the clock gate
enable of a quantizer shadow register, with weak gates at the end of a
routed net::

    0.4988 v u_bridge.req_addr[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.9606 ^ _177654_/Y (AND3x1_ASAP7_75t_R)      slew 186 ps
    1.1143 ^ _177656_/Y (AO21x1_ASAP7_75t_R)      slew 243 ps
    1.1275 ^ u_regs.g_quant[14].u_recip_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   -0.0397   slack (VIOLATED)                    (flow's final report)

The hold misses are one scan hop in functional mode at FF and five
fabric-to-core paths of the bridge in shift at FF, all within 15 ps. The
worst clock pin sits on a leaf of a quantizer shadow register group: its
net spans 27 x 15 um, so the 20 um cluster limit did not reach these small
gated trees.

With the pending list brought up to these misses, ``signoff run
signoff/venc.toml --record`` on the same build gave::

    SIGNOFF OPEN venc (not signed off): 26 passed; open: slack, clocks

and wrote ``runs/signoff.csv``.

The own checks passed: all eight chains shift (1,902 or 1,903 flops), the
four-state simulation (794 core and 300 fabric cycles), no shape above M7,
and the floorplan check at 51.1% of the frozen L's core with 0% SLVT.

ECO route probe
---------------

To find why the ECO's detailed route of run 7 met millions of violations,
``detailed_route -droute_end_iter 1`` was run on run 9's routed database
as read from disk, with nothing changed. The router took every net again
from its stored guides, counted 972 violations at 90% of its first pass
(against millions in the ECO), and then stopped::

    [ERROR DRT-1231] Pin u_regs.g_slot\[0\].g_group\[4\].copy\[24\]$_DFF_P_/SE does not have access point

So reading the routed database back is not what broke the ECO, and the ECO
must clear the wires of more than the nets it changed. What the ECO does on
top (taking out and putting back decap and fill, incremental global
routing) was not tested separately.

Next
----

Each remaining miss is small and on the routed database: resize the write
decode's gates and repair the last hold paths in an ECO, which needs the
ECO's detailed route to work first (next to try: clear every signal wire,
keep the guides, and route the whole block again), and bring the gated
register file leaves under 60 ps.
