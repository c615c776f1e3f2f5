Runs
====

Each row is one run of the flow on ``venc`` at four lanes, with the record
that describes it. Setup is core_clk at the slow corner (WNS / TNS), hold is
the worst of both corners, and both are the run's own figures at the stage
it reached. Area is standard cell area without taps, fill or decap, except
for synthesis, where it is Liberty area with the macros. A dash means that
the run did not measure the figure.

========================= ================================== ================ =============== ========= ======== ========= ==========
run                       record                             stage reached    setup (ps / ns) hold (ps) overflow DRC       area (um2)
========================= ================================== ================ =============== ========= ======== ========= ==========
synthesis, speed script   Synthesis cell counts              synthesis        --              --        --       --        22,066
synthesis, 2 lanes, speed Synthesis cell counts              synthesis        --              --        --       --        21,635
synthesis, area script    Synthesis cell counts              synthesis        --              --        --       --        22,437
synthesis at 4cfa500      Synthesis cell counts              synthesis        --              --        --       --        22,394
placement 1               First placements                   placement        -110.1 / -21.4  --        --       --        --
placement 2               First placements                   global placement -138.0 / -21.7  --        --       --        --
placement 3               First placements                   global placement -77.4 / -3.8    --        --       --        --
placement 4               First placements                   placement        met             --        0        --        --
placement 5               First placements                   placement        +0.2 / 0        -14.1     --       --        13,347
clock tree 1              Clock tree runs                    clock tree       -90.6 / -0.89   +9.8      --       --        --
clock tree 2              Clock tree runs                    clock tree       -175.4 / -6.93  -206.3    --       --        --
clock tree 3              Clock tree runs                    clock tree       -327.9 / -61.4  -200.9    --       --        --
clock tree 4              Clock tree runs                    clock tree       -248.2 / -7.39  -94.2     --       --        --
clock tree 5              Clock tree runs                    clock tree       -94.6 / -0.59   +10.0     --       --        14,308
global route 1            Global route of the clock tree run global route     -122.9 / -0.45  +10.0     0        --        --
placement 6               First pass to GDS                  placement        met             --        --       --        13,706
clock tree 6              First pass to GDS                  clock tree       -29.3 / -0.64   +10.0     --       --        --
first pass 6              First pass to GDS                  GDS, sign-off    -25.6 / --      -109.7    0        0         14,638
placement 7               Second pass to GDS                 placement        -0.4 / -0.0007  --        --       --        --
clock tree 7              Second pass to GDS                 clock tree       -49.4 / -8.44   -2.9      --       --        --
global route 7            Second pass to GDS                 global route     -75.8 / -2.66   +10.0     0        --        --
detailed route 7          Second pass to GDS                 GDS              -58.7 / -1.92   --        0        0         --
ECO 7 (stopped)           Second pass to GDS                 ECO route        -46.3 / -1.30   +10.0     --       3,646,854 --
second pass 7             Second pass to GDS                 GDS, sign-off    -53.2 / -1.61   -102.8    0        0         15,218
clock tree 8              Third pass                         clock tree       -77.8 / -6.60   -3.3      --       --        --
global route 8            Third pass                         global route     -100.0 / -3.28  -1.6      0        --        --
third pass 8              Third pass                         GDS, sign-off    -64.4 / -1.70   -108.9    0        0         14,932
placement 9 (stopped)     Fourth pass                        global placement --              --        --       --        --
clock tree 9              Fourth pass                        clock tree       -17.2 / -0.20   +10.1     --       --        --
global route 9            Fourth pass                        global route     -6.9 / -0.0075  -0.4      0        --        --
detailed route 9          Fourth pass                        GDS              -39.7 / -0.28   --        0        0         --
fourth pass 9             Fourth pass                        GDS, sign-off    -23.7 / -0.108  -4.6      0        0         14,794
clock tree 10             Fifth pass                         clock tree       -65.6 / -7.86   +7.8      --       --        --
global route 10 (dropped) Fifth pass                         global route     -13.4 / -0.013  +9.0      0        --        --
global route 10           Fifth pass                         global route     +13.6 / 0       +5.1      0        --        --
detailed route 10         Fifth pass                         GDS              +0.5 / 0        --        0        0         --
fifth pass 10             Fifth pass                         GDS, sign-off    +19.6 / 0       -3.6      0        0         14,909
ECO 10 (stopped)          Fifth pass                         ECO repair       +0.5 / 0        +0.2      --       --        --
ECO 10, swaps (failed)    Fifth pass                         GDS, sign-off    +19.6 / 0       +4.3      --       38,218+   --
ECO 10, swaps applied     Fifth pass                         GDS, sign-off    +19.6 / 0       +4.3      --       0         14,909
global route 11 (stopped) Sixth pass                         global route     --              --        16       --        --
global route 11b          Sixth pass                         global route     -47.9 / -0.65   -40.2     0        --        --
clock tree 12             Sixth pass                         clock tree       -60.2 / -9.58   -20.7     --       --        --
global route 12           Sixth pass                         global route     -61.1 / -0.57   -44.0     0        --        --
sixth pass 12             Sixth pass                         GDS, sign-off    -45.1 / -0.22   -42.4     0        0         14,899
global route 11c          Sixth pass                         global route     met             +5.5      0        --        --
sixth pass 11c            Sixth pass                         GDS, sign-off    +15.2 / 0       +1.0      0        0         14,927
global route 11d          Seventh pass                       global route     -3.8 / -0.0071  +6.7      0        --        --
clock tree 14             Seventh pass                       clock tree       -60.2 / -9.58   -20.7     --       --        --
global route 14           Seventh pass                       global route     -31.6 / -0.11   +5.4      0        --        --
seventh pass 14           Seventh pass                       GDS, sign-off    -28.0 / -0.037  +4.5      0        0         14,977
global route 15           Seventh pass                       global route     met             +5.5      0        --        --
detailed route 15 (OOM)   Seventh pass                       detailed route   --              --        --       5,624     --
ECO 14, setup swaps       Seventh pass                       GDS, sign-off    +5.6 / 0        +4.5      0        0         14,977
clock tree 16             Eighth pass                        clock tree       -17.2 / -0.20   -22.0     --       --        --
global route 16           Eighth pass                        global route     met             +5.0      0        --        --
detailed route 16         Eighth pass                        detailed route   --              --        --       0         --
ECO 16                    Eighth pass                        ECO              +6.3 / 0        +5.1      --       --        --
eighth pass 16            Eighth pass                        GDS, sign-off    +7.7 / 0        +4.1      0        0         14,927
placement 17              Ninth pass                         placement        -1.0 / -0.001   --        --       --        --
clock tree 17             Ninth pass                         clock tree       -67.8 / -8.75   +7.8      --       --        --
global route 17           Ninth pass                         global route     met             +5.1      0        --        --
detailed route 17         Ninth pass                         detailed route   --              --        --       0         --
ECO 17                    Ninth pass                         ECO              +10.2 / 0       +5.6      --       --        --
ninth pass 17             Ninth pass                         GDS, sign-off    +13.2 / 0       +5.5      0        0         14,977
placement 18              Tenth pass                         placement        -1.0 / -0.001   --        --       --        --
clock tree 18             Tenth pass                         clock tree       -67.8 / -8.75   +7.8      --       --        --
global route 18           Tenth pass                         global route     met             +5.1      0        --        --
detailed route 18         Tenth pass                         detailed route   --              --        --       0         --
ECO 18                    Tenth pass                         ECO              +5.1 / 0        +5.2      --       --        --
tenth pass 18             Tenth pass                         GDS, sign-off    +14.5 / 0       +5.3      0        0         14,978
clock tree 19             Release 1.0                        clock tree       -67.8 / -8.75   +7.8      --       --        --
placement 20              Release 1.0                        placement        -1.0 / -0.001   --        --       --        --
clock tree 20             Release 1.0                        clock tree       -67.8 / -8.75   +7.8      --       --        --
global route 20           Release 1.0                        global route     met             +5.1      0        --        --
detailed route 20         Release 1.0                        detailed route   --              --        --       0         --
ECO 20                    Release 1.0                        ECO              +5.1 / 0        +5.2      --       --        --
release 1.0, run 20       Release 1.0                        GDS, sign-off    +14.5 / 0       +5.3      0        0         14,978
strap ECO, two rounds     Strap track ECO                    GDS, sign-off    +14.0 / 0       +3.1      0        13        14,978
strap ECO, run 21         Strap track ECO                    GDS, sign-off    +14.0 / 0       +3.3      0        0         14,978
release 1.1, run 22       Release 1.1                        GDS, sign-off    +14.0 / 0       +3.3      0        0         14,978
========================= ================================== ================ =============== ========= ======== ========= ==========

Clock tree runs 2 to 4 stopped before or during timing repair, so their
slack is from before repair. Placement 4's global route used 16% of the
routing resources without overflow, as its record says. Global route 1 is
the run's own figure after repair at global route. The sign-off rows give
sign-off's own figures: setup at func SS, the worst hold of every mode and
corner (shift SS up to run 8, shift FF in run 9), DRC beyond the stock
markers. Runs 8 and 9 are each one ``make signoff`` from a clean checkout,
and run 10 is the same stages run one by one in one build folder;
placement 9 stopped at the scan stitch (FLW-0906), and clock tree 9 gives the
hold after the shift hold step. Detailed route 7 is the flow's final report. ECO 7
gives its own placement estimate after repair and the router's marker count
when it was stopped. Global route 10 gives the fresh session's figures on the
saved database after both repair sessions; the dropped one had chains of
clock slew buffers. Clock tree 10's hold is from before the shift step, which
took shift hold to +10.0 ps. ECO 10 gives its own extraction of the routed
database, shift hold included, before it stopped. ECO 10 with swaps gives
sign-off's slack after 64 threshold voltage swaps; that run failed routing,
DRC and LVS on a layout that no longer matched the routing stage's, and its
DRC figure counts the V1 enclosure markers alone. ECO 10 with swaps applied
in a session of their own gave SIGNOFF PASS. Runs 11 and 12 are each one
``make signoff`` from a clean checkout; run 11 stopped on overflow in an
incremental global route, and its overflow figure counts gcells. Global route 11b and 11c take run 11's tree on
through global routing with the full route after and before the last
session's repairs. Global route 12 gives the functional session's figures
after its full route. Sixth pass 11c takes global route 11c on to GDS and
sign-off in the same build folder, and failed only the data slew limit, on
4 pins. Global route 11d runs the functional session of commit c65be07 once
more on global route 11c's database. Runs 14 and 15 are each one ``make
signoff`` from a clean checkout at commit c65be07, beside each other;
run 15's detailed routing was killed for lack of memory, and its DRC figure
is the router's count when it stopped. ECO 14 with setup swaps takes run
14's routed database through the ECO of commit eea7f56, final and GDS in
the same build folder, and gave SIGNOFF PASS. Run 16 is one ``make
signoff`` from a clean checkout at commit 65fcae1, alone on the machine,
and gave SIGNOFF PASS with every own check passing. Clock tree 16's hold is from before the
shift step, and ECO 16 gives the ECO's own extraction after its 45 swaps. Run
17 is one ``make signoff`` from a clean checkout at commit 46375d2, and
gave SIGNOFF PASS with every own check passing. Clock tree 17's hold is
from before the shift step, and ECO 17 gives the ECO's own extraction
after its 59 swaps. Run 18 is one ``make signoff`` from a clean checkout at commit d1577e8,
and gave SIGNOFF PASS with every own check passing, the new reports
included. Its databases through the clock tree equal run 17's, so
placement 18 and clock tree 18 repeat run 17's figures; the ``scan_en``
hold repair follows. ECO 18 gives the ECO's own extraction after its 70
swaps. Run 19 is one ``make signoff`` from a clean checkout at commit
b14698c, stopped in global routing once the Liberty views were seen to
list the resets' arcs in either order; its databases through the clock
tree equal run 18's. Run 20 is one ``make signoff`` from a clean
checkout at commit a867529, the release 1.0 run, and repeats run 18 in
every figure, with the final netlist and DEF byte-identical. The strap
track ECO rows run ``make eco-straps`` on run 20's final database. The
first, of two rounds, failed sign-off's routing and DRC checks with 11
router markers and 2 deck markers between rerouted and held nets. Run 21
checks each round with every wire regular, took three rounds and gave
SIGNOFF PASS on the ECO's configuration. Run 22 is one ``make signoff`` from a clean
checkout at commit cc5a9ca, the release 1.1 run. It repeated run 20's
final database and run 21's ECO byte for byte, and gave SIGNOFF PASS on
both configurations.
