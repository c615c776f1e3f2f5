Second pass to GDS
==================

Run 7 took ``venc`` from synthesis to GDS again with the fixes that the first
pass asked for, and then through the new ECO stage on the routed database.
It ran ``make place``, ``make cts``, ``make grt``, ``make route``,
``make final``, ``make gds`` and ``make eco`` on 8 threads at commit
8a11539, whose RTL is that of 7742669. The ECO ran with the fix of e84121d
on top (and once more with cf7651f, since reverted), and sign-off with the
sign-off configuration of 708244d. The register declarations were repacked
after this run, so the RTL at the freeze is newer than the RTL of this
layout.

Changes since the first pass
----------------------------

============================== ====================================== ==========================================
first pass miss                cause                                  change
============================== ====================================== ==========================================
rtl, 4,011 registers           synthesis merged copies, recoded state the flow keeps every register and its
                               machines and dropped constant bits,    encoding (``-nofsm``, ``keep`` on every
                               and sign-off could not pair 410 RTL    flop), and unpacked arrays that the reader
                               bits                                   turned into memories became packed ones
crossings                      a lockup latch took its data from      the stitch ends every run of one clock on
                               ``u_ahb.u_idle_sync.first_stage``      a flop that is not a first stage
hold in shift, -109.7 ps       ``fabric_rst_n`` was timed from the    the reset pins are asynchronous inputs in
                               fabric clock into a core synchronizer  shift, since the tester holds them high
clock pin slew, 95.4 ps at TT  SRAM clock pins (25 fF each) on        each SRAM clock pin gets a buffer hung
                               register leaves, and long fabric leaf  above its leaf, and slow loads get a
                               wires                                  buffer at their mean place
structure                      lockup latches and unread container    listed under ``[[allow]]``
                               bits not listed
setup and data slew            repair at global route did not reach   ``make eco`` repairs with extracted
                               sign-off's parasitics                  parasitics and routes the changed nets
============================== ====================================== ==========================================

Results by stage
----------------

Setup is core_clk at the slow corner (WNS / TNS), hold the worst of both
corners, each the run's own figure at that stage.

======================= ===================== ===================== ============================================
stage                   before repair         after repair          notes
======================= ===================== ===================== ============================================
detailed placement      -206.9 ps / -43.4 ns  -0.4 ps / -0.7 ps     24,514 um2 with macros, 52.2% of the L
clock tree              -207.1 ps / -11.6 ns  -49.4 ps / -8.44 ns   hold -2.9 ps, 1,198 + 1,463 hold buffers
global route            -78.9 ps / -27.3 ns   -75.8 ps / -2.66 ns   no overflow, 20.3% used, 856,853 um,
                                                                    3,572 hold buffers, hold +10.0 ps
detailed route          --                    -58.7 ps / -1.92 ns   0 violations, 672,570 um, 1,142,225 vias
ECO                     -81.1 ps / -2.94 ns   -46.3 ps / -1.30 ns   placement estimate after repair; the ECO's
                                                                    detailed route did not converge
======================= ===================== ===================== ============================================

The detailed route figure is the flow's final report. The ECO's start figure
is its own extraction of the routed database, which reads 22 ps worse than
the final report.

The worst endpoint at every stage after the tree is the enable of a slot
clock gate in the register file (``u_regs.g_slot[1].g_group[17].u_gate``).
The enable comes from ``pix_tuser[0]`` through the plane start, 420 ps after
the clock, and the gate takes the clock at 235 ps, where the registers take
it at 395 ps on average. The tree builder balanced the gated registers
themselves to 370 to 395 ps, so delaying the gate would only make its
registers late. The path needs the gate moved down to its leaves, or the
plane start taken from a register, which changes the cycle in which a
commit meets a plane start.

Clock tree
~~~~~~~~~~

With the SRAM clock buffers hung below the leaf, the macros took the clock
about 30 ps after their flops and hold repair at the macro inputs stopped
at -37.7 ps (``u_encoder.u_coefq1.u_ram/wen_in``). Hung above the leaf, the
repair still stopped at -27.6 ps on ``u_encoder.u_recon1.u_ram/wd_in[0]``
in functional mode, and the second hold pass, which lets setup degrade, then
closed hold at the cost of -8.44 ns of setup TNS. Global route repair took
that back to -2.66 ns.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 59 minutes on 8 threads and ended with no violation
after its optimization passes (42,670 markers after the first). The final
report read -58.7 ps and -1.92 ns.

``make eco`` extracted the routed wires and repaired them. It added or
resized 177 cells (3 buffers, 21 resized gates, 133 hold buffers and 2 slew
buffers), which legalization moved by 9.9 um at most, and cleared the wires
of 380 nets. Setup went from -81.1 ps to -46.3 ps on the ECO's own figures,
with the slot gate enable still the worst endpoint, and hold was met. The
first attempt stopped at the router's options (DRT-0509, the layer arguments
are no longer taken). In the second, detailed routing of the changed nets
found the whole database in conflict::

    [INFO DRT-0199]   Number of violations = 3650733.
    Short                0 226862     13 672913      4 219446      4  69219      3  26408      0   3621
    [INFO DRT-0199]   Number of violations = 3646854.

The second pass made no progress, so the run was stopped and no ECO
database was written. A third attempt cleared the route guides of the
110,465 unchanged nets first, in case the router was routing every net
again over its old wires, and still reached 2,254,346 violations at 60% of
its first pass, so that change was reverted. The cause is not yet known. Sign-off below is on the
database before the ECO, and ``make signoff`` reads that one until the ECO
routes.

Sign-off
--------

``signoff run signoff/venc.toml -D flow_variant=base --record`` on the
database before the ECO gave SIGNOFF FAIL with 22 checks passed, in about 15
minutes. Structure, crossings and record failed only on pending rows that
nothing failed under any more, and those rows are gone.

=========== ==================================================================
check       result
=========== ==================================================================
routing     pass, 0 router violations, 672,571 um, 1,142,225 vias
drc, lvs    pass, 0 violations beyond the 51,621 stock markers
ir, power   pass, 1.30% (9.1 mV) at the workload's 97.7 mW
gatesim     pass, 24 of 24, both netlists
equiv       pass
crossings   pass; the chains no longer take a first stage into a latch
structure   pass with the lockup latches and container bits listed
slack       setup func SS -53.2 ps (45 endpoints, TNS -1.61 ns); hold func
            -17.3 ps at SS, -7.8 at TT, -8.0 at FF (2 endpoints, scan hops);
            hold shift -102.8 ps at SS (47 endpoints)
clocks      clock pin slew 168.2 ps at TT against 60 ps, 64 of 15,232 pins,
            the register file's gated settings copies
electrical  data slew over 0.32 ns on 18 pins at SS (worst 0.363 ns); 7
            scan ports without a port buffer
rtl         2,335 registers unproved from 77 unpaired bits; macros, outputs,
            clocks and resets proved
record      runs/signoff.csv written from this run
=========== ==================================================================

The worst setup path, from the sign-off's report::

    0.7938 ^ input external delay           (pix_tvalid, 420 ps after the mean arrival)
    0.9518 ^ _111366_/Y (AND2x6_ASAP7_75t_L)
    1.0462 ^ _178301_/Y (AO21x2_ASAP7_75t_L)
    1.0844 ^ u_regs.g_slot[1].g_group[17].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1.1274 ^ u_regs.g_slot[1].g_group[17].u_gate.u_icg/CLK   (latency 184 ps)
   -0.0532   slack (VIOLATED)

The hold misses in shift are scan hops from ``scan_in`` into fabric flops,
hops between fabric flops (``u_ahb.ahb_hrdata``) and the fabric-to-core D
paths of the register bridge. The flow repairs hold with the functional
constraints only, where the two clocks are asynchronous. The clock slew
buffers of the tree stage removed every pin over 50 ps at the slow corner
on placement parasitics, but the routed gated copies still reach 168 ps.
The worst pin's leaf net has 9 loads over 41 x 7.6 um, driven by a BUFx12
behind two more BUFx12 and the group's ICGx1, which does not explain the
slew by fanout or span, so the routed wire of that net is the next thing to
read. The seven scan ports join
the chains directly, because the stitch connects the port nets and not the
port buffers.

The project's own checks passed on the same database: the shift through all
eight chains (1,903 or 1,904 flops), the four-state simulation (794 core and
300 fabric cycles), no shape above M7, and the floorplan check at 55.5% of
the L's core with 0% SLVT. The floorplan check first stopped four chains
early, because hold repair had put more than eight buffers on some scan
hops, and its search now goes 64 cells deep.

The rtl check ran against the RTL of this run. On a fresh synthesis of the
frozen RTL it passes, with 15 of 15,315 register next states resting on
random runs.

Next
----

Rebuild on the frozen RTL and outline, trace the routed gated clock nets,
repair hold in shift mode, buffer the scan ports, and get the ECO stage to
route. The slot gate enables need the gates moved toward their leaves or a
registered plane start.
