Integration notes
=================

Coucal-VENC is delivered as one hardened, flat block, ``venc``, for the
seven-metal stack (M1 to M7). This page gives what you receive and what the
block assumes of the chip around it. The figures come from run 22, the
release 1.1 run, which built release 1.0's database and the strap track ECO
on it from a clean checkout (runs, Release 1.1). Where the ECO changed a
figure, release 1.0's value is given beside it. The read-back figures are
the same for both releases.

Views
-----

``make handoff`` writes every view of release 1.0 from its final database
into ``build/flow/handoff/base/``, and ``make handoff FLOW_VARIANT=straps``
writes those of release 1.1 from the strap track ECO's database into
``build/flow/handoff/straps/``. The text views are also committed, release
1.0's in ``views/`` and release 1.1's in ``views/straps/``, and every
sign-off rebuilds both sets and compares them with the committed copies.
Use release 1.1. Its views differ from release 1.0's in the M7 obstruction
of the abstract, in the wires of the rerouted nets and in the figures that
follow from those wires.

===================== =========================================================
view                  content
===================== =========================================================
``venc.gds``          the routed block, with no shape above M7
``venc.lef``          the abstract, L-shaped by its obstructions, with pins and
                      the M7 supply straps
``venc_outline.def``  the outline as a six-cornered DIEAREA, with every pin
``venc_SS.lib`` and   a timing view for each corner, each written in a session
TT, FF                of its own
``venc.v``            the final netlist, scan chains stitched, without fill,
                      decap and tap cells
``venc.spef``         the extracted parasitics, one RC corner for every library
                      corner, equal to those that were signed off
``venc_func.sdc``,    the constraints of each mode with every budget resolved
``venc_shift.sdc``    to a number and a reference pin, for a session that
                      loads all three corners
``venc_func_SS.sdc``  the same for one corner alone, which is how sign-off
and the others        times (six files)
``make_platform.tcl`` the technology script
===================== =========================================================

The GDS, the netlist and the SPEF are not committed. The release record
gives their sizes and checksums.

OpenSTA reports 950 drivers without parasitics in the SPEF. None of them
drives a load. They are 606 dummy clock-load inverters that the tree builder
leaves without an output net, 320 SRAM data outputs whose bits the design
does not use (the upper 4 bits of each 16-bit sample container, and 80 bits
of each reconstruction word) and 24 unused inputs (the same 4 bits of each
pixel container, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``).

Outline and placement grid
--------------------------

The block is an L. The notch at the upper right is left for the ISP
statistics block, and its two edges carry no pins. The platform has no
OVERLAP layer, so the abstract gives the L by obstructions on every layer
with the notch left free, and ``venc_outline.def`` gives the outline itself.

================== ==========================================
item               value
================== ==========================================
bounding box       284.202 x 216.0 um, origin at (0, 0)
notch              from (170.532, 118.8) to (284.202, 216.0)
L area             50,339 um2
================== ==========================================

The block's supply pins are its own M7 straps, vertical, one 0.544 um wire
each, 24 for each net across the full height of the left arm and the lower
part of the right arm. The straps of the right arm stop at 118.728 um, just
below the notch.

===== ============================ ========
net   strap centres (x, um)         width
===== ============================ ========
VSS   2.080 + 12k, k = 0 to 23      0.544 um
VDD   3.360 + 12k, k = 0 to 23      0.544 um
===== ============================ ========

Your M7 straps must land on these, VDD on VDD and VSS on VSS. Place the
block with its origin at x = 12m um from your strap grid's origin, where
your VSS straps sit at 2.080 + 12k um and your VDD straps at 3.360 + 12k um,
and at y on your row grid (0.27 um). A block moved by 1.28 um puts a top VDD
strap on every block VSS strap.

Each of your straps may take 1.2 um of M7 track width over the block,
centred on the block strap of its net, which is a fifth of M7's tracks for
the pair. Release 1.1 keeps that width and M7's 0.072 um spacing to it free
of signal wires and vias, so every block signal shape on M7 stays 0.672 um
or more from a strap centre.

===== ============================ =========== ==============================
net   track centres (x, um)         track width free of block signals (x, um)
===== ============================ =========== ==============================
VSS   2.080 + 12k, k = 0 to 23      1.2 um      1.408 + 12k to 2.752 + 12k
VDD   3.360 + 12k, k = 0 to 23      1.2 um      2.688 + 12k to 4.032 + 12k
===== ============================ =========== ==============================

Release 1.1's abstract obstructs M7 everywhere over the L except these free
ranges, so your router sees the supply pins inside them and may lay straps
up to 1.2 um wide there, such as two 0.544 um wires on a 0.64 um pitch.
Release 1.0 left signal wires of 64 nets in these ranges and obstructed all
of M7, so a strap wider than the block's own 0.544 um pin shorts to them
there.

Pins
----

Every signal pin sits on an outer edge of the L. The abstract shows:

=========== ====== =====================================================
edge        layer  pins
=========== ====== =====================================================
west        M4     ``pix_*``, ``core_clk``, ``core_rst_n``, ``scan_in[7:0]``,
                   ``scan_en``, ``test_mode`` (82 pins)
south       M5     ``bs_*``, ``ahb_*``, ``irq``, ``fabric_clk``,
                   ``fabric_rst_n``, ``scan_out[7:0]`` (180 pins)
=========== ====== =====================================================

The south pins lie under the right arm, from 171.8 to 277.7 um.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. Both
must run while their resets are asserted. Either clock may run slower than
its rated period. Each reset must stay low for at least eight cycles of each
clock (20 ns at the rated clocks). ``core_rst_n`` may change at any time.
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as the
fabric's reset controller does for HRESETn, because the AHB front end leaves
reset at the first edge after release.

The clock trees give these insertion delays from the clock pin, with the
driving cell of the constraints on the pin, taken midway between the early
and late arrival:

=========== ====== ======================== ===================== ====== ======= ======
clock       corner registers min/mean/max   SRAMs min/mean/max    skew   buffers levels
=========== ====== ======================== ===================== ====== ======= ======
core_clk    SS     292 / 351 / 432 ps       347 / 352 / 360 ps    140 ps 2,355   11
core_clk    TT     224 / 269 / 337 ps       264 / 269 / 275 ps    113 ps 2,355   11
fabric_clk  SS     215 / 247 / 381 ps       none                  165 ps 36      8
fabric_clk  TT     165 / 190 / 295 ps       none                  130 ps 36      8
=========== ====== ======================== ===================== ====== ======= ======

Skew is the largest minus the smallest insertion delay over every sink of
the clock. Buffers count buffers and inverters, and the core tree also
passes 210 clock gates. ``make clock-tree`` writes these figures. The ECO
rerouted 15 of the register file's gated clock nets, which moved the core
tree's latest register by 1 ps at SS and 2 ps at TT.

Port timing
-----------

The constraints assume a BUFx4_ASAP7_75t_R driving each input and a 4 fF
load on each output. Each budget outside the block is counted from the mean
clock arrival at the block's registers, which the hand-off SDCs give as a
reference pin.

============== ====== ===============
ports          clock  outside budget
============== ====== ===============
``pix_*``      core   420 ps
``bs_*``       core   470 ps
``ahb_*``      fabric 1,000 ps
``irq``        fabric 1,000 ps
others         own    40% of period
============== ====== ===============

The Liberty views are written without the driving cell, because your cells
drive the pins. They model the functional mode only. ``scan_en`` and
``test_mode`` have no arcs there, and ``scan_in`` carries only the setup and
hold checks of the first scan flop of each chain. ``scan_en`` presents
0.6 to 0.7 fF, since it enters a buffer tree at the pin, and ``test_mode``
14.1 to 14.5 fF. Both resets appear as setup arcs, while the constraints bound them by a
maximum delay instead (``core_rst_n`` to one core period, and
``fabric_rst_n`` into the core clock to 1,000 ps plus one core period). Time the views with
propagated clocks.

``make check-readback`` reads each corner's view back in a top-level session
and compares it with the flat netlist, SPEF and functional SDC timed at the
same corner. A setup or clock-to-output arc fails if it differs from the flat
netlist's by more than 5%, and a hold arc fails if it is more than 5% or 3 ps
below it, whichever is larger. The views give these figures:

====== ===== ==== ====== ===================================
corner setup hold output clock-to-output above flat netlist
====== ===== ==== ====== ===================================
SS     234   230  238    1.8% to 4.1% (10 to 15 ps)
TT     234   230  238    1.6% to 3.4% (7 to 10 ps)
FF     234   230  238    1.5% to 2.9% (5 to 7 ps)
====== ===== ==== ====== ===================================

The counts take the rise and fall tables of each arc separately, and
``core_rst_n`` has no hold arc because the constraints set no hold
requirement on it. The setup and hold arcs match the flat netlist to within
0.01 ps at every corner. Each clock-to-output table, read at your load,
gives the flat netlist's delay at about 4 fF more, so the arcs read high
for setup. Taking the output load out of the session that writes the views
leaves the tables unchanged, so the offset comes from the model writer.
The views carry the late clock-to-output only. At FF the earliest output
change in the flat netlist comes 6 to 15 ps before its latest, and up to
21 ps before the view's arc. Leave that margin for hold at your registers
that the block's outputs reach, or time the block flat.

The model writer visits the two clocks in an order that changes from one
session to the next, and the resets are the only pins with arcs to both.
``make handoff`` sorts the timing groups of each pin, so that a rebuilt
view equals the committed one line for line.

To time the netlist in plain OpenSTA as sign-off does:

* load one corner per session and read the per-corner SDC, since the mean
  clock arrival, and so the reference register, differs by corner;
* set ``set_operating_conditions -analysis_type on_chip_variation``,
  ``sta_recovery_removal_checks_enabled 1`` and
  ``sta_gated_clock_checks_enabled 1``;
* read the kit's sequential libraries with the ``when`` of the clock gates'
  conditional fall arc (``(ENA) + (!ENA * SE)``) removed. With it, OpenSTA
  disables the gate's rising arc once ``scan_en`` is held high, and every
  register behind a clock gate goes unclocked in shift.

Timed that way, the hand-off netlist, SPEF and per-corner SDCs give sign-off's
worst setup and hold slack at SS and FF in both modes to within 1 ps
(``make check-handoff``).

Inside the block, the worst hold slack at FF is 3.3 ps above the 10 ps
uncertainty in both modes in release 1.1 (5.3 ps in release 1.0). A
metal-only ECO adds no hold buffer, so that margin stands.
A flat top-level run sees the block's clock tree behind your own clock
source and wires, so check the block's internal hold paths there too.

Power
-----

The grid below the M7 straps (M6, M5 and the M1/M2 rails) is the block's
own. The block's static IR drop budget is 3% of the supply on each rail,
and its drop at the workload's power with 4 mW for each 256x128 SRAM and
2 mW for each two-port was 1.48% on VDD and 1.29% on VSS. Your grid's drop
adds to the block's, so the chip's budget must leave the block its share.

Test
----

Scan shift runs at 100 MHz on both clocks, with ``scan_en`` and
``test_mode`` high, through eight chains from ``scan_in[i]`` to
``scan_out[i]``. A chain that passes from one clock to the other has a
lockup latch there. The tester must clock both domains together in shift,
and hold ``core_rst_n`` and ``fabric_rst_n`` high for the whole shift. The
shift constraints therefore set no hold requirement on the two reset pins.
After a capture, ``scan_en`` reaches its 15,430 SE pins through a tree of
918 buffers, 57 deep. At SS it arrives at most 7.3 ns after the clock edge,
4.4 ns of that outside the block, with 2.8 ns of setup and 91 ps of hold to
spare, and at FF with 24 ps of hold (``make scan-enable``; 90 and 25 ps in
release 1.0).

Not checked
-----------

No antenna check or repair ran. The technology LEF of the kit carries no
antenna rules, so sign-off's antenna check had nothing to judge. Check the
antenna ratio of nets that your routing adds at the block's pins.

Technology script
-----------------

``make_platform.tcl`` writes the seven-metal platform from the installed
ASAP7 platform of the flow::

    tclsh make_platform.tcl $FLOW_HOME/platforms/asap7 build/platform/asap7_m7

It removes V7, M8, V8, M9, V9 and Pad, with every via and via rule that
uses one, from the technology LEF, drops the track and RC lines of those
layers, keeps the extraction tables of levels 1 to 7, names the platform
``asap7_m7`` and caps routing at M7. Every other file is linked to the
installed platform unchanged. The script fails if any rewritten file still
names a removed layer.
