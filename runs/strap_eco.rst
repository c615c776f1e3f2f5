Strap track ECO
===============

The top's M7 power straps take a fifth of M7's tracks, 1.2 um of track width
for each strap over the block strap of its net (specification, Floorplan).
Release 1.0 kept only the block's own 0.544 um straps clear, and its
abstract obstructed all of M7, so a top strap wider than the pin would have
shorted to block signal wires. Run 21 is the strap track ECO on release 1.0's
routed database: ``make eco-straps`` in the flow variant ``straps``, then
``make handoff FLOW_VARIANT=straps`` and ``signoff run
signoff/venc_straps.toml``. Release 1.0's database is run 20's, in a build
folder copied from the release checkout, since the ECO commits change no
input of the base flow. Run 22 later ran the ECO inside one ``make
signoff`` from a clean checkout and repeated run 21 (runs, Release 1.1).

Release 1.0 measured
--------------------

``make strap-tracks-base`` on run 20's final database and abstract::

    strap tracks: 48 strap centres on M7, track width 1.200 um, spacing 0.072 um
    strap tracks: 2113 signal shapes on M7, 494 nets
    strap tracks: 218 signal shapes on 64 nets in a strap's keep-out (146 via, 72 wire), 684.5 um of wire
      _000082_ wire (182.656 62.336) (182.688 70.752)
    strap tracks: abstract has 48 supply pin shapes and 2 obstructions on M7
    strap tracks: 2 obstructions cover 48 of 48 strap keep-outs
    strap tracks: FAIL

The keep-out of a strap is its 1.2 um track width plus M7's 0.072 um
spacing to a wire that wide on each side, 0.672 um from the strap centre.
The same check passes on the small clean layout and abstract in
``tests/cases/strap_tracks`` and fails on a wire, a via and an abstract
placed in a keep-out (``bash tests/strap_tracks/run.sh``, in CI).

How the ECO routes
------------------

The ECO lays an M7 routing blockage over each strap's track width, destroys
the wires of the 64 nets, routes them globally and then in detail. Every
other net is held: its wire is copied into special wiring, which the router
keeps fixed, and its own wire is detached and attached again after routing,
so that it comes back unchanged. Four faults of the router shaped this.

- With the held nets' route guides left in place, the router stopped on
  them: ``[ERROR DRT-0218] Guide is not connected to design for net
  _026954_``. The held nets' guides are cleared.
- With pin access run again, the router stopped while writing back:
  ``[ERROR DRT-0300] Preferred access point is not found``. The ECO keeps
  the database's access points (``-no_pin_access``). The same reading
  showed that the router destroys every regular wire it finds when it
  writes back, which is why the held wires are detached.
- One corner spacing marker on M2 between the rerouted ``_042594_`` and the
  held ``_012323_`` stayed through 64 iterations, and a second detailed
  route in the same session stopped with ``[ERROR DRT-0053] updateGCWorker
  cannot find frNet in DRWorker``. Each round now routes in a session of
  its own.
- A first complete ECO (two rounds, clean by the router's own markers) failed
  sign-off's routing and DRC checks with 11 markers, every one between a
  rerouted net and a held one::

      FAIL  routing      6 of 9 items passed, 1041 s
              fail rules/Corner_Spacing/M4: 3 ...
              fail rules/Lef58EolKeepOut/M4: 6 ... _012627_ and _042594_ at 207.769 51.936 um ...
              fail rules/Lef58SpacingEndOfLine/M4: 2 ...
      FAIL  drc          3 of 4 items passed, 927 s
              fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (263.88, 35.87) ...

  The router checks these rules on a new wire only against regular
  wiring, not against the special copies. Each round is now followed by
  ``drt::check_drc`` over the whole die with every wire regular, and the
  markers that release 1.0's database does not have (it has 430, in cells
  and pins that the router never drew) name the nets of the next round,
  held ones included. The check found exactly sign-off's 11 markers on the
  first ECO's database.

Run 21
------

=====  =======================  ========  ================================
round  nets rerouted            router    markers that release 1.0 lacks
=====  =======================  ========  ================================
1      64 in the keep-outs      1 left    12, on 11 nets
2      those 11                 0         3, on 2 nets
3      those 2                  0         0
=====  =======================  ========  ================================

Of the 71 nets, 15 are clock nets of the register file's gated trees, 12
of them among the 64 in the keep-outs. The rounds took 9, 4 and 3 minutes at 8 threads, each
check 3 minutes, and the router's peak was 9.8 GB. Sign-off of the ECO::

    PASS  frozen       9 of 9 items passed, 372 s
    PASS  routing      7 of 7 items passed, 952 s
    PASS  drc          3 of 3 items passed, 1114 s
            note: 55310 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS venc-straps: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compares ports, netlist, logic, clock tree, placement, base
layers, pins, pin order and outline with release 1.0's final database, and
the goals hold cells added, removed, resized and moved at zero. That run
wrote the figures to runs/signoff.csv. A second sign-off run on the same
database compared them::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS venc-straps: 31 passed; not applicable: antenna, levels, faults

========================================= ============== ==============
figure                                    release 1.0    run 21
                                          (run 20)       (ECO)
========================================= ============== ==============
M7 signal shapes in a strap keep-out      218 on 64 nets 0
M7 signal wire in a keep-out              684.5 um       0
abstract M7 obstructions over a keep-out  2 over 48 of   0 of 48
                                          48
nets rerouted                             --             71
cells added, removed, resized, moved      --             0, 0, 0, 0
setup, func SS / TT / FF                  +14.5 / +136.3 +14.0 / +135.7
                                          / +206.2 ps    / +205.6 ps
setup, shift SS                           +4.592 ns      +4.595 ns
hold, func SS / TT / FF                   +30.2 / +15.1  +30.4 / +12.3
                                          / +5.6 ps      / +3.3 ps
hold, shift FF                            +5.3 ps        +3.3 ps
IR drop VDD / VSS at 93.29 mW             1.48% / 1.29%  1.48% / 1.29%
DRC judged violations                     0              0
DRC stock markers                         55,134         55,310
router markers (sign-off)                 0              0
wire length                               660,369 um     659,499 um
M7 wire length                            4,247 um       3,548 um
vias                                      1,118,948      1,120,153
clock pin slew at TT                      41.3 ps        41.2 ps
core_clk skew at SS                       139 ps         140 ps
========================================= ============== ==============

Hold at FF fell by 2.3 ps in both modes, to 3.3 ps above the 10 ps
uncertainty. The worst hold path now ends on ``_012520_``, one of the 64
nets moved out of the keep-outs, on the scan hop from ``copy[43]`` to
``copy[47]`` of ``u_regs.g_slot[1].g_group[6]``. A metal-only ECO adds no
hold buffer, so the margin stays at that figure. The
block's straps keep their 0.544 um width, because the frozen table keeps the
pins of release 1.0, so the IR drop is unchanged to the last digit.

The project's own checks on the ECO's database and views passed: the strap
tracks (0 shapes, abstract open over all 48 keep-outs), the scan shift, the
GDS layers, the floorplan and scan targets, the cell count, the clock tree
report, ``scan_en`` timing (setup +2.83 ns, hold +91 ps at SS, +24 ps at
FF), the hand-off timing and its bad input, and the read-back at every
corner, with the top's straps drawn 1.184 um wide.

.. image:: strap_tracks.png

M7 over three strap pairs (x from 176 to 212 um, y from 50 to 74 um), release
1.0 on the left and run 21 on the right, drawn by ``make
flow-strap-picture``.

A second ``make eco-straps FLOW_CORES=8`` and ``make handoff
FLOW_VARIANT=straps`` on the same database repeated run 21: the same nets
in each round, a byte-identical final DEF and netlist, the same 13 text
views as those committed in ``views/straps/``, and a SPEF that differs only
in its date line.

Not checked
-----------

- The strap check reads each strap's keep-out over the strap's own length.
  Between the right arm's strap ends (118.728 um) and the notch edge
  (118.8 um) it reads nothing, and the abstract leaves that 0.072 um open.
- ``signoff run --early`` in CI runs on the base configuration only.
