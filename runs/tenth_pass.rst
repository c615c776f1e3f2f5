Tenth pass: scan_en timing, clock tree figures, size by unit, hand-off views
=============================================================================

The locked limits gained a goal on die area (at most 61,388 um2, the L's
bounding box fixed at RTL freeze). This pass adds the reports that a block
owner hands on with the design: ``scan_en`` timing at its sinks, the clock
trees' figures and the cell count by unit. It also makes the hand-off views
readable without the sign-off command and reads them back in a top-level
session. Run 18 is one clean ``make signoff`` with all of it.

scan_en after a capture
-----------------------

Both modes hold ``scan_en`` by case analysis, so its rise after a capture
was never timed. ``scripts/scan_enable_timing.tcl`` releases it alone in the
shift constraints and times it to every SE pin from the mean clock arrival
with the 40% budget. On run 17's final database it found setup met with
2.9 ns to spare, and hold missed at 11 SE pins at SS and 21 at FF::

    PASS setup            worst slack 2.923 ns at u_ahb.req_wdata[27]$_DFFE_PP_/SE, 0 SE pins below zero
    FAIL hold             worst slack -0.061 ns at u_core_reset_fabric_sync.u_sync.q$_DFF_P_/SE, 11 SE pins below zero

The pins that miss sit on the port's own net, next to the west edge, where
the minimum delay of 0 ps brings ``scan_en`` in before the clock. The shift
hold step never saw them, because it times with ``scan_en`` held. It now
repairs hold on the ``scan_en`` paths alone after its own repair, with every
other data pin set aside, since a shift never captures the functional D
paths that a free ``scan_en`` would also time::

    venc scan enable hold, before repair:
    worst slack min -90.2
    [INFO RSZ-0046] Found 48 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    venc scan enable hold, after repair:
    worst slack min 23.9

The tree itself is a daisy chain that repair built across the die, 53
buffers deep in run 17 and 57 with the hold buffers. A lost buffer stage or
a 200 um leaf net does not miss the 10 ns period, which leaves 2.8 ns, so
the check's test removes the whole tree, where setup misses by 107 ns, and
also opens one SE pin and puts an SLVT cell on the tree. A 300 um leaf net
fails on slew.

Size by unit
------------

``make cell-count`` gives each cell of the final netlist the unit of its
instance path or, for synthesized logic and flow buffers, of its nearest
named load. The specification's size section holds run 18's table. Three
units exceed 1.5 times their estimate: the predictor (3.28), the register
file (2.36) and the coefficient queue (2.69). The count found no cell
without a function, so nothing was removed, and the planned size is now
the measured one.

Hand-off views
--------------

The hand-off constraints are now written by ``write_sdc`` on the final
database, with each port budget resolved to a number and a reference
register, for all corners together and for each corner alone. Sign-off
picks its reference register at each corner on its own, so only the
per-corner files time exactly as sign-off does. Two more changes made the
plain OpenSTA figures equal sign-off's. The hand-off SPEF is extracted with
the kit's rules, as sign-off extracts it, where the platform's rules cut to
seven levels had given other coupling capacitances. The kit's clock gates
carry a conditional fall arc whose ``when`` holds once ``scan_en`` is high,
and OpenSTA then drops their rising arc, so the comparison reads a copy of
the sequential libraries without that ``when``. The netlist now leaves out
the fill and decap cells of every library, where 94,000 cells of the RVT
library had been left in before.

The read-back in ``tests/integration`` places the abstract in a
400 x 320 um die with the top's M7 pair every 12 um and a blockage in the
notch. It showed that each block strap is one 0.544 um wire, not two as the
grid script and the specification said. The second M7 statement of the
grid script laid nothing, and the grid written without it is the same,
DEF for DEF.

Run 18
------

Run 18 is one ``make signoff FLOW_CORES=8`` from a clean checkout at
commit d1577e8, with an empty build folder, in 10,467 s, alone on the
machine but for a CI run during its first 21 minutes. It was started once
before at commit 4d99a31 and stopped at the clock tree, once the read-back
was seen to reject the resolved SDC's 119 ``set_load`` lines and the new
first line of the Liberty views. Every step passed::

    PASS handoff
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS scan-shift
    PASS four-state
    PASS gds-layers
    PASS final-floorplan
    PASS cell count: 107803 cells, every one in a unit
    PASS clock-tree
    PASS scan-enable
    PASS hand-off timing is within 1 ps of sign-off in every mode at SS and FF
    PASS the comparison fails the changed delay and passes the other figures
    PASS read-back
    SIGNOFF TARGET: every step passed

The databases through the clock tree equal run 17's (4_1_cts.odb
a89c96c9 in both). The shift hold step then adds the seven ``scan_en`` hold
buffers, and the later stages ran on that placement.

The text views of run 18's hand-off were then committed in ``views/`` and
listed under ``[[rebuilt]]`` (commit a6291fa), which changes no input of
the flow. ``signoff run --record`` on run 18's build folder at that commit
compared the committed views with run 18's and wrote runs/signoff.csv from
run 18's figures, in 916 s::

    PASS  rebuilt      13 of 13 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================= ============================ ============================
figure                                  run 17                       run 18
======================================= ============================ ============================
shift hold step, ``scan_en`` repair     not run                      -90.2 ps, 7 buffers, +23.9 ps
functional session on routes            setup met, hold +5.1 ps,     setup met, hold +5.1 ps,
                                        827 hold buffers             827 hold buffers
detailed route                          62 min, 0 violations,        62 min, 0 violations,
                                        19.1 GB                      18.8 GB
ECO (own extraction)                    -27.8 ps, then +10.2 ps      -22.0 ps, then +5.1 ps
                                        after 59 swaps               after 70 swaps
setup, func SS                          +13.2 ps                     +14.5 ps
setup, func TT and FF                   +139.0 ps, +201.3 ps         +136.3 ps, +206.2 ps
hold, func FF                           +5.91 ps                     +5.58 ps
hold, shift FF                          +5.51 ps                     +5.31 ps
clock pin slew at TT                    40.6 ps                      41.3 ps
``scan_en`` hold at SS and FF           -61 ps, -60 ps               +90 ps, +25 ps
``scan_en`` setup at SS                 +2.92 ns                     +2.83 ns
``scan_en`` tree                        911 buffers, depth 53        918 buffers, depth 57
IR drop at 93.29 mW                     1.48% VDD, 1.29% VSS         1.48% VDD, 1.29% VSS
cells placed, cell area                 107,787, 14,977 um2          107,794, 14,978 um2
die area                                61,387.6 um2                 61,387.6 um2
wire length                             660,418 um                   660,369 um
DRC markers in stock rules              54,995                       55,134
======================================= ============================ ============================

The run 17 ``scan_en`` figures come from the new report on run 17's
database. Both setup and hold keep more than 5 ps and 3 ps. The worst
setup path now runs inside the coder, from ``u_coder.symbol_field[2][2]`` to
``u_coder.g_slot[2].joined[28]``, and the pixel input path of run 17 follows
at +18.3 ps::

     15   25.9110    0.0380    0.0362    1.2370 ^ clkbuf_5_21__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     31   15.8131    0.0264    0.0427    1.2797 ^ clkbuf_leaf_206_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
                    0.0265    0.0009    1.2806 ^ u_coder.g_slot[2].joined[28]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.2506   clock uncertainty
                              0.0298    1.2804   clock reconvergence pessimism
                             -0.0172    1.2632   library setup time
                                       -1.2487   data arrival time
                                        0.0145   slack (MET)

The clock trees at run 18 (``make clock-tree``, insertion delay midway
between early and late, in ps):

=========== ====== ===================== ================== ===== ======= ===== ======
clock       corner registers             SRAMs              skew  buffers gates levels
=========== ====== ===================== ================== ===== ======= ===== ======
core_clk    SS     292 / 350 / 431       347 / 352 / 360    139   2,355   210   11
core_clk    TT     224 / 268 / 335       263 / 269 / 275    111   2,355   210   11
fabric_clk  SS     215 / 247 / 381       none               166   36      0     8
fabric_clk  TT     165 / 190 / 296       none               131   36      0     8
=========== ====== ===================== ================== ===== ======= ===== ======

The hand-off netlist, SPEF and per-corner constraints, timed in plain
OpenSTA, gave sign-off's eight worst slacks (setup and hold, both modes, SS
and FF) to 0.000 ps. The read-back passed on the grid, with 234 setup arcs
of the SS view within 0.01% of flat timing and 238 output arcs within 5%,
and failed on the top straps with the block moved 1.28 um.

What was not run
----------------

Detailed routing and the stages after it ran once. The hand-off views were
read back at SS only. Release 1.0, one ``make signoff`` and one
``make handoff`` from a clean checkout of a commit that already holds the
views, was not run.
