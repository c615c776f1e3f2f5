First pass to GDS
=================

Run 6 took ``venc`` from synthesis to GDS on 8 threads, with ``make place``,
``make cts``, ``make grt``, ``make route``, ``make final`` and ``make gds``
at commit e596e37 (RTL 4501125). It is the first run with the register
file's saved settings gated in groups of 65 flops, ``scan_en`` buffered by
the flow's repair, and both ``core_rst_n`` synchronizers placed at the pin.
Setup is core_clk at the slow corner (WNS / TNS), hold the worst of both
corners, each the run's own figure at that stage.

Results by stage
----------------

======================= ===================== ==================== ===========================
stage                   before repair         after repair         notes
======================= ===================== ==================== ===========================
global placement        -379.6 ps / -429.7 ns --                   reset tree not yet rebuilt
detailed placement      -164.4 ps / -78.4 ns  met (0.0 ps)         95,420 cells, 13,706 um2
clock tree              -224.9 ps / -40.2 ns  -29.3 ps / -0.64 ns  hold +10.0 ps
global route            -134.4 ps / -28.6 ns  -45.9 ps / -1.12 ns  hold +10.0 ps, no overflow
======================= ===================== ==================== ===========================

Global placement reads worse than in the first placements because the
synchronizers had just been moved to the west edge. The core reset then ran
across the die from there through the buffers that the placer had put in for
the old place. The flow's repair rebuilt that tree, and detailed placement
met timing after repair, at 52.2% of the L's core.

Clock tree
~~~~~~~~~~

The tree reaches the registers after 200 to 451 ps, against 229 to 538 ps
in clock tree run 5, and repair needed 3,409 hold buffers in place of
5,636. Splitting the three 1,334-flop gates took the worst slack after the
tree from -94.6 ps to -29.3 ps. The gates still sit on their own tree,
about 200 ps ahead of the free registers, so the worst endpoint is still a
slot gate's enable::

    848.61 ^ input external delay          (pix_tuser[0], mean arrival 428.6 ps + 420 ps)
    945.86 ^ _095231_/Y (AND3x4_ASAP7_75t_L)
   1009.95 ^ _107310_/Y (AND2x6_ASAP7_75t_L)
   1067.66 ^ _170017_/Y (AO21x2_ASAP7_75t_L)   u_regs.g_slot[1].g_group[0].u_gate.enable
   1130.01 ^ u_regs.g_slot[1].g_group[12].u_gate.u_icg/ENA
   1179.07 ^ u_regs.g_slot[1].g_group[12].u_gate.u_icg/CLK   (latency 236 ps)
    -45.86   slack (VIOLATED)

That path is from the global route report. The chains were regrouped by
clock leaf after the tree, which cut the leaf changes along them from 12,229
to 2,410.

Global route
~~~~~~~~~~~~

The route used 19.7% of the resources with no overflow, for 822,474 um of
wire. Repair with the route's parasitics took 27 minutes. It brought 988
failing setup endpoints down to 41 and added 2,767 hold buffers, most of
them on the saved settings' D pins and on SI pins. The scan hops are timed
in functional mode too, because the library's SI checks carry no condition
on SE.

Detailed route, GDS and sign-off
--------------------------------

Detailed routing took 1 h 49 min on 8 threads and ended with no violation
after seven optimization passes (41,661 markers after the first, then
10,062, 8,693, 176, 96, 32, 1, 0), for 651,988 um of wire and 1,078,850
vias. The flow's final report first stopped at the polygon die's own
obstructions::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/final_pre.tcl`` now keeps those obstructions, and ``make final`` and
``make gds`` then ran through.

``signoff run signoff/venc.toml`` on this GDS gave SIGNOFF FAIL with 22
checks passed. The steps were those of ``make signoff``, started one by one
on the stages built above rather than from a clean checkout.

=========== =================================================================
check       result
=========== =================================================================
routing     pass, 0 router violations
drc, lvs    pass, 0 violations beyond the stock markers
ir          pass, 1.30% (9.1 mV) at the workload's 96.7 mW
gatesim     pass, 24 of 24, both netlists
equiv       pass
slack       setup func SS -25.6 ps (6 endpoints, u_bridge.req_addr[5] to
            u_regs.resp_rdata[2]); hold shift SS -109.7 ps (47 endpoints,
            fabric_rst_n into u_fabric_reset_core_sync)
clocks      clock pin slew 95.4 ps at TT against 60 ps (44 of 15,054 pins,
            the register file's gated flops)
electrical  43 pins over the 0.32 ns slew limit at SS
structure   scan_lockup_0 and scan_lockup_5 not listed as latches; 16 unread
            pix_tdata bits not listed
crossings   the chain passes through u_ahb.u_idle_sync.first_stage
            (feeds scan_lockup_0)
rtl         4,011 registers and 19 macro inputs differ from the RTL
record      runs/signoff.csv not yet written
=========== =================================================================

The project's own checks passed on the final database: the scan shift
through all eight chains, the four-state simulation (794 core and 300
fabric cycles, no unknown), no shape above M7 in the GDS, and the floorplan
check (14 items, SLVT 0%). The rtl miss has not been traced; it may be the
check reading the scan-stitched netlist against the RTL, or a real fault.
