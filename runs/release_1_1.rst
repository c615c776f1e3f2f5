Release 1.1
===========

Release 1.1 is the hand-off of ``venc`` with the top's M7 strap tracks
cleared by the strap track ECO (runs, Strap track ECO), built from commit
cc5a9ca. Run 22 is one ``make signoff FLOW_CORES=8`` from a clean checkout
of that commit with an empty build folder. It builds release 1.0's
database and signs it off with ``signoff/venc.toml``, runs the ECO on a
copy of it in the flow variant ``straps``, writes that variant's views and
signs them off with ``signoff/venc_straps.toml``. ``make
release-manifest`` then wrote the sizes, checksums and GDS layers of
release 1.1's views from run 22's hand-off folder (runs, Release 1.1
manifest). The manifest was written by the script of commit 71b87a5, which
adds the title option and nothing else.

Run 22
------

Run 22 took 16,732 s (4 h 39 min) at a peak of 23.7 GB, and every step
passed::

    PASS handoff
    PASS signoff
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS scan-shift
    PASS four-state
    PASS gds-layers
    PASS final-floorplan
    PASS cell-count
    PASS clock-tree
    PASS scan-enable
    PASS handoff-timing
    PASS handoff-timing-fault
    PASS read-back
    PASS strap-tracks-base
    PASS the strap track check fails on release 1.0's layout and abstract
    PASS eco-straps
    PASS handoff-straps
    PASS signoff-straps
    SIGNOFF PASS venc-straps: 31 passed; not applicable: antenna, levels, faults
    PASS strap-tracks-straps
    PASS scan-shift-straps
    PASS gds-layers-straps
    PASS final-floorplan-straps
    PASS cell-count-straps
    PASS clock-tree-straps
    PASS scan-enable-straps
    PASS handoff-timing-straps
    PASS handoff-timing-fault-straps
    PASS read-back-straps
    SIGNOFF TARGET: every step passed

Release 1.0's part took 215 minutes and repeated run 20. Its final DEF and
netlist are byte-identical to run 20's, and so are the 13 text views, the
technology script and the netlist of the hand-off. The SPEF differs in its
date line only, and KLayout's layout comparison finds the two GDS files
identical. Both ``record`` checks compared the figures in runs/signoff.csv
and passed.

The ECO part took 64 minutes: 22 for the three rounds and their checks,
6 for the final report and GDS, 8 for the hand-off, 18 for sign-off and
14 for the project's checks. It repeated run 21 in every round (64, 11
and 2 nets, 71 rerouted in all), with a byte-identical final DEF and
netlist, the same 13 text views as those committed in ``views/straps/``,
a SPEF that differs in its date line only and a GDS that KLayout finds
identical to run 21's. Every figure in sign-off's report equals that of
run 21's second sign-off run, and only the input checksums of the
databases and the synthesized netlist, whose attributes carry the
checkout's path, differ.

The strap track check on the ECO's layout and abstract::

    strap tracks: 48 strap centres on M7, track width 1.200 um, spacing 0.072 um
    strap tracks: 1952 signal shapes on M7, 466 nets
    strap tracks: 0 signal shapes on 0 nets in a strap's keep-out (none), 0.0 um of wire
    strap tracks: abstract has 48 supply pin shapes and 40 obstructions on M7
    strap tracks: 0 obstructions cover 0 of 48 strap keep-outs
    strap tracks: PASS

=================================== ================ ================
figure                              release 1.0      release 1.1
=================================== ================ ================
M7 signal shapes in a keep-out      218 on 64 nets   0
abstract obstructions on keep-outs  48 of 48         0 of 48
setup, func SS / TT / FF            +14.5 / +136.3   +14.0 / +135.7
                                    / +206.2 ps      / +205.6 ps
hold, func FF and shift FF          +5.58, +5.31 ps  +3.32, +3.32 ps
clock pin slew at TT                41.3 ps          41.2 ps
IR drop at 93.29 mW                 1.48% VDD,       1.48% VDD,
                                    1.29% VSS        1.29% VSS
cells placed, cell area             107,794,         107,794,
                                    14,978 um2       14,978 um2
wire length                         660,369 um       659,499 um
DRC markers in stock rules          55,134           55,310
``scan_en`` setup and hold at SS    +2.83 ns, +90 ps +2.83 ns, +91 ps
=================================== ================ ================

The read-back of release 1.1's views compared every corner with the flat
netlist, with the top's straps drawn 1.184 um wide. The setup and hold
arcs matched to 0.01 ps, and the clock-to-output arcs read high by the
same amounts as release 1.0's::

    PASS SS output        238 arcs, ... view less flat +1.8006% to +4.0664%, +10.30 to +15.43 ps
    PASS FF output        238 arcs, ... view less flat +1.4582% to +2.9161%, +4.93 to +6.68 ps
    PASS FF hold          230 arcs, 230 within 0.01 ps, ... 0 optimistic beyond 5% or 3 ps
    PASS top straps       48 cross the block, 0 meet no block strap of their net, 0 land on the other net

``make flow-layout-picture FLOW_VARIANT=straps`` in the release checkout
drew a picture byte-identical to runs/venc_layout.png.

What was not run
----------------

The antenna check had nothing to judge, because the kit's technology LEF
carries no antenna rules. Sign-off ran the DRC deck on 128 of the die's
638 windows. The read-back times the functional views only, because no
shift-mode view is written. The early clock-to-output at the outputs
cannot be compared, because the views carry late arcs only. The strap
check reads nothing between the right arm's strap ends (118.728 um) and
the notch edge (118.8 um), and the abstract leaves that 0.072 um open. No
second ``make handoff FLOW_VARIANT=straps`` was run after ``make
signoff``, since run 21's repeat had shown the hand-off to repeat.
