Release 1.0
===========

Release 1.0 is the hand-off of ``venc`` built from commit a867529. Run 20
is one ``make signoff FLOW_CORES=8`` from a clean checkout of that commit,
with an empty build folder, followed by one ``make handoff`` and
``make release-manifest`` in the same checkout. The sizes, checksums and
GDS layers of every view are in the release manifest (runs, Release
manifest).

Views with arcs in either order
-------------------------------

The first release run, run 19, started from a clean checkout of commit
b14698c. While it ran, the Liberty views of run 18 were written again from
run 18's database in a scratch folder, and sign-off's rebuilt check failed
on one of them::

    FAIL  rebuilt      12 of 13 items passed, 0 s
            fail views/venc_SS.lib: 18 entries differ from build/flow/handoff/base/venc_SS.lib:
            venc/core_rst_n/timing/related_pin (fabric_clk against core_clk), ...

``write_timing_model`` visits ``core_clk`` and ``fabric_clk`` in an order
that changes from one session to the next. The two resets are the only pins
with arcs to both clocks, and their arcs came out the other way round, with
no value changed. Run 18's own rebuilt check passed because the committed
views had been copied from that same build. Run 19 was stopped in global
routing, since its views would have matched the committed ones by chance
only. Its databases through the clock tree were byte-identical to run
18's.

``make handoff`` now sorts the timing groups of each pin by related pin and
type (commit a867529). Two rebuilds from run 18's database then gave the
same 13 text views, equal to run 18's but for that order, and the
committed Liberty views were sorted the same way.

Run 20
------

Run 20 took 13,224 s and gave SIGNOFF PASS, with the 13 committed views
equal to the rebuilt ones, and every step of the project's own passed::

    PASS handoff
    PASS signoff
    SIGNOFF PASS venc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS scan-shift
    PASS four-state
    PASS gds-layers
    PASS final-floorplan
    PASS cell-count
    PASS cell count: 107803 cells, every one in a unit
    PASS clock-tree
    PASS scan-enable
    PASS handoff-timing
    PASS hand-off timing is within 1 ps of sign-off in every mode at SS and FF
    PASS handoff-timing-fault
    PASS the comparison fails the changed delay and passes the other figures
    PASS read-back
    PASS read-back

Every stage repeated run 18. The final netlist and DEF are byte-identical
to run 18's, and so are the 13 text views, which equal the committed ones.
The SPEF differs from run 18's in its date line only. The GDS differs in
its time stamps, and KLayout's layout comparison finds the two layouts
identical. The detailed router met the same 32,065, 8,119 and 28 markers
at the same iterations, and the ECO made the same 70 swaps. The machine
ran about 1.4 times slower per step than during run 18, so detailed
routing took 84 minutes against 67, and no other job ran after the first
23 minutes.

The sign-off figures equal run 18's, and ``record`` held them to
runs/signoff.csv:

=================================== ==========================
figure                              run 20
=================================== ==========================
setup, func SS                      +14.5 ps
setup, func TT and FF               +136.3 ps, +206.2 ps
hold, func FF and shift FF          +5.58 ps, +5.31 ps
clock pin slew at TT                41.3 ps
IR drop at 93.29 mW                 1.48% VDD, 1.29% VSS
cells placed, cell area             107,794, 14,978 um2
die area                            61,387.6 um2
DRC markers in stock rules          55,134
``scan_en`` setup and hold at SS    +2.83 ns, +90 ps
=================================== ==========================

The read-back compared the views of all three corners with the flat
netlist. Every setup and hold arc matched to 0.01 ps, and the
clock-to-output arcs read high by the same amounts as on run 18's views::

    PASS SS output        238 arcs, ... view less flat +1.8007% to +4.0664%, +10.30 to +15.43 ps
    PASS FF output        238 arcs, ... view less flat +1.4593% to +2.9161%, +4.93 to +6.68 ps
    PASS FF hold          230 arcs, 230 within 0.01 ps, ... 0 optimistic beyond 5% or 3 ps
    PASS off the grid: a top VDD strap lands on a block VSS strap
    PASS slow FF view: caught by the arcs (setup output hold)

A second ``make handoff`` in the same checkout, into a folder of its own,
took 7 minutes and wrote the same 13 text views, netlist, GDS and
technology script byte for byte, and the same SPEF but for its date line.

``make release-manifest`` then wrote the release manifest from run 20's
hand-off folder. The GDS and the SPEF carry the date of the build, in the
GDS's time stamps and the SPEF's ``*DATE`` line, so their checksums change
with every build. Compare those two by content.

What was not run
----------------

The antenna check had nothing to judge, because the kit's technology LEF
carries no antenna rules. Sign-off ran the DRC deck on 128 of the die's
638 windows. The read-back times the functional views only, because no
shift-mode view is written. The early clock-to-output at the outputs
cannot be compared, because the views carry late arcs only.
