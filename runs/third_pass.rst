Third pass: make signoff from a clean checkout
==============================================

Run 8 is the first run of ``make signoff`` as one command. A fresh clone of
commit 9e56018, the frozen RTL on the first outline, with an empty build
folder, ran ``make signoff FLOW_CORES=8``: synthesis to GDS, then
``signoff run signoff/venc.toml``, the scan shift through every chain, the
four-state simulation, the GDS layer check and the floorplan check on the
final database. It took 2 h 12 min, of which detailed routing took 62 min
and sign-off 16 min. The target ends with ``SIGNOFF TARGET: misses:
signoff``, since the command gave SIGNOFF FAIL; the four own checks passed.

Results by stage
----------------

Setup is core_clk at the slow corner (WNS / TNS), hold the worst of both
corners, each the run's own figure at that stage.

======================= ===================== ===================== ============================================
stage                   before repair         after repair          notes
======================= ===================== ===================== ============================================
detailed placement      -177.1 ps / -13.6 ns  met                   14,035 um2 of cells, 52.9% of the L
clock tree              -210.6 ps / -15.9 ns  -77.8 ps / -6.60 ns   hold -3.3 ps, 1,138 + 25 hold buffers
global route            -128.6 ps / -35.5 ns  -100.0 ps / -3.28 ns  no overflow, 20.1% used, 847,423 um,
                                                                    1,606 hold buffers, hold -1.6 ps
detailed route          --                    -82.8 ps / -2.64 ns   0 violations, 667,271 um, 1,122,174 vias
======================= ===================== ===================== ============================================

The detailed route figure is the flow's final report.

Sign-off
--------

``signoff run`` gave SIGNOFF FAIL with 24 checks passed::

    FAIL  rtl          7 of 8 items passed, 982 s
    OPEN  slack        30 of 36 items passed, 423 s
    OPEN  clocks       14 of 16 items passed, 904 s
    OPEN  electrical   6 of 13 items passed, 419 s
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL venc (not signed off): 24 passed; failed: rtl, record; open: slack, clocks, electrical

=========== ==================================================================
check       result
=========== ==================================================================
rtl         pass on every item: 15,296 of 15,314 register next states
            proved and the rest without a difference in 64 random runs;
            it fails only because the pending row for run 7's netlist has
            nothing left to hold
record      excepted endpoints 4,677 against 4,697 recorded from run 7
equiv       pass, 15,219 registers and 1,265 macro inputs
routing     pass, 0 violations, 667,271 um
drc, lvs    pass, nothing beyond the 51,629 stock markers
ir, power   pass, 1.30% (9.11 mV on VSS) at the workload's 97.6 mW
slack       setup func SS -64.4 ps (46 endpoints, TNS -1.70 ns), from
            ``pix_tvalid`` to ``u_regs.g_slot[1].g_group[7].u_gate.u_icg/ENA``;
            hold func -8.4 ps at SS and -6.9 ps at FF (scan hops); hold
            shift -108.9 ps at SS (41 endpoints, from ``scan_in[5]`` into
            the fabric reset synchronizer's first stage)
clocks      clock pin slew 96.2 ps at TT against 60 ps, 37 of 15,221 pins,
            the register file's gated settings copies
electrical  data slew over 0.32 ns on 82 pins at SS (worst 0.378 ns); 6
            scan ports without a port buffer
=========== ==================================================================

The own checks passed: all eight chains shift (1,902 or 1,903 flops), the
four-state simulation, no shape above M7, and the floorplan check at 54.9%
of the first outline's core with 0% SLVT.

What it decided
---------------

The frozen RTL passes the rtl check on its own layout, so the rtl row goes.
The misses are those of run 7 with new figures, and none comes from the
clean build: setup at the slot clock gates is a matter of the RTL, hold in
shift of a repair that the flow lacks, and the slew misses of margins and
leaf spans. Run 9 takes the fixes (runs, fourth pass).
