Coucal-VENC specification
=========================

Coucal-VENC is an intra tile encoder in the style of SMPTE VC-6. It takes
64x64 tiles of 12-bit samples, one plane at a time, on a 64-bit AXI4-Stream,
and writes one bitstream packet for each plane on a second 64-bit AXI4-Stream.
Registers sit behind a 32-bit AHB-Lite slave. The block is a single flat
level, ``venc``, closed in ASAP7 on a seven-metal stack (M1 to M7) at
1.06 GHz.

The bitstream syntax is the project's own, built from the sparse quad-tree,
run-length and prefix structure described below. Conformance to the
standard's syntax was not checked, because its text is not available here.
The ports and registers are specified in the interface description.

Encoding
--------

Levels
~~~~~~

A plane is encoded as an echelon pyramid of five levels. Level L4 is the
input plane (64x64), and each lower level halves both dimensions, down to L0
(4x4).

===== ======= ===== ====================
level size    quads blocks (quads each)
===== ======= ===== ====================
L0    4x4     4     1 (2x2)
L1    8x8     16    1 (4x4)
L2    16x16   64    1 (8x8)
L3    32x32   256   4 (8x8)
L4    64x64   1,024 16 (8x8)
===== ======= ===== ====================

A quad is the 2x2 block of samples at rows ``2qy, 2qy+1`` and columns
``2qx, 2qx+1`` of a level. Each level is divided into blocks of BxB quads,
with B = 2 at L0, 4 at L1 and 8 above. Blocks are taken in raster order,
and the quads of a block in raster order. This order is the coding order,
and every numbered list below follows it.

Down pass
~~~~~~~~~

Each level below L4 is the rounded 2x2 box average of the level above::

    O[k-1][y][x] = (O[k][2y][2x] + O[k][2y][2x+1] + O[k][2y+1][2x] + O[k][2y+1][2x+1] + 2) >> 2

All originals ``O`` are unsigned 12-bit values.

Prediction
~~~~~~~~~~

L0 is predicted from zero. Every higher level k is predicted from the
reconstructed level below, ``R[k-1]``, by a separable 2x upsampling with a
4-tap kernel ``K = (K0, K1, K2, K3)`` in units of 1/16384. The kernel is
chosen by the plane's kernel setting.

====== ================ ========================== =======
select name             K0, K1, K2, K3             sum
====== ================ ========================== =======
0      nearest          0, 16384, 0, 0             16384
1      linear           0, 12288, 4096, 0          16384
2      cubic            -1382, 14285, 3942, -461   16384
3      modified cubic   -2360, 15855, 4165, -1276  16384
====== ================ ========================== =======

For a source row or column ``s`` of length m, the upsampled sequence ``u``
of length 2m is::

    u[2i]   = K0*s[c(i+1)] + K1*s[c(i)] + K2*s[c(i-1)] + K3*s[c(i-2)]
    u[2i+1] = K0*s[c(i-1)] + K1*s[c(i)] + K2*s[c(i+1)] + K3*s[c(i+2)]
    c(j)    = min(max(j, 0), m - 1)

The vertical pass is applied first, to each column of ``R[k-1]``, and its
results are rounded and kept signed::

    V[y][x] = (sum + 8192) >>> 14        (-909 <= V <= 5004)

The horizontal pass is then applied to each row of ``V``, rounded the same
way and clamped to the sample range to give the prediction ``P[k]``
(0 to 4,095). A quad at (qy, qx) therefore depends on source samples
``qy-2`` to ``qy+2`` and ``qx-2`` to ``qx+2`` of the level below, clamped at
the edges. ``>>>`` is an arithmetic shift, which rounds toward minus
infinity.

Residual and decomposition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The residual is ``r = O[k] - P[k]`` (-4,095 to 4,095). Each quad of
residuals ``r00 r01 / r10 r11`` (row, column) gives four coefficients:

====== ============================== ============
type   coefficient                    index
====== ============================== ============
A      r00 + r01 + r10 + r11          0 (average)
H      r00 - r01 + r10 - r11          1
V      r00 + r01 - r10 - r11          2
D      r00 - r01 - r10 + r11          3
====== ============================== ============

Each coefficient lies within -16,380 and 16,380.

Quantization
~~~~~~~~~~~~

Each level and coefficient type has its own quantizer setting: a step S
(1 to 65,535), a reciprocal R (0 to 131,071, normally ``floor(65536 / S)``),
a dead zone Z (0 to 65,535) and a reconstruction offset F (0 to 65,535).
The four are independent registers, so a reciprocal that does not match its
step is legal and simply gives a different quantizer. For a coefficient c
with magnitude ``m = |c|``::

    q = 0                               if m < Z
    q = sign(c) * ((m * R) >> 16)       otherwise

``q`` lies within -32,759 and 32,759. With R = floor(65536 / S), magnitudes
below S already give zero, so only a dead zone above S widens the zero bin. The identity quantizer is S = 1,
R = 65,536, Z = 0 and F = 0, which is also the reset value of every setting.

The quantized coefficients of a quad are called significant when at least one
of the four is not zero.

Reconstruction
~~~~~~~~~~~~~~

Dequantization keeps zero at zero and applies the offset away from zero::

    c' = 0                                          if q = 0
    c' = sign(q) * min(|q| * S + F, 32767)          otherwise

For example q = -3, S = 8, F = 2 gives c' = -26. The inverse decomposition
and the reconstruction are::

    r'00 = (A' + H' + V' + D' + 2) >>> 2
    r'01 = (A' - H' + V' - D' + 2) >>> 2
    r'10 = (A' + H' - V' - D' + 2) >>> 2
    r'11 = (A' - H' - V' + D' + 2) >>> 2
    R[k] = min(max(P[k] + r', 0), 4095)

With the identity quantizer (S = 1, R = 65,536, Z = 0, F = 0) the
reconstruction equals the original. ``R[k]`` of L0 to L3 predicts the next
level; ``R[4]`` is not stored by the encoder, but the decoder in the
reference model produces it.

Bitstream
---------

Each plane that is encoded gives one packet on the ``bs_`` stream. Bytes are
sent in order, byte 0 of a beat in ``bs_tdata[7:0]`` and byte 7 in
``bs_tdata[63:56]``. Beat 0 is the header, and ``bs_tuser`` is high on it
and on no other beat.

Header
~~~~~~

====== ====================================================================
byte   content
====== ====================================================================
0, 1   sync, 0x56 then 0x43
2      flags: bit 0 restart, bits 2:1 plane (from ``pix_tuser[2:1]``),
       bits 4:3 kernel select, bits 7:5 zero
3      sequence number, counting packets since the core reset, modulo 256
4 to 7 the plane's tag (``TAG`` register), least significant byte first
====== ====================================================================

The restart flag is set in the first packet after a core reset and clear in
every later one.

Body
~~~~

The body starts at beat 1. It is a sequence of bits, packed into each byte
from its most significant bit down. The body holds, for every block in coding
order, the block's quad-tree and then its significant quads. After the last
block of L4 the body is padded with zero bits to a whole byte. In the last
beat, ``bs_tkeep`` has one bit for each byte that holds body bits, from byte
0 up, and ``bs_tlast`` is high. Bytes of the last beat outside ``bs_tkeep``
are zero. Every other beat has ``bs_tkeep`` all ones.

Quad-tree
~~~~~~~~~

The quad-tree of a block of BxB quads is written breadth first:

1. One bit: the block holds a significant quad. Nothing more is written for a
   block whose bit is 0.
2. For B = 2, four bits, one for each quad in raster order.
3. For B = 4 and 8, four bits, one for each quadrant (upper left, upper
   right, lower left, lower right) of B/2 x B/2 quads.
4. For B = 4, then for each significant quadrant in order, four bits for its
   quads in raster order.
5. For B = 8, then for each significant quadrant in order, four bits for its
   four 2x2-quad parts in the same order; then, for each significant part in
   that order, four bits for its quads in raster order.

A node's bit is 1 when a quad below it is significant.

Significant quads
~~~~~~~~~~~~~~~~~

The significant quads of the block follow its quad-tree, in raster order
within the block. The four coefficients of a quad are taken in the order A,
H, V, D. For each coefficient q that is not zero, with z zeros before it in
the quad since the previous non-zero one (or since the start of the quad),
the coder writes:

1. the prefix code of symbol ``16*z + n``, where n is the bit length of
   ``|q|`` (1 to 15);
2. the n - 1 bits of ``|q|`` below its leading one, most significant first;
3. a sign bit, 1 for negative.

When the last non-zero coefficient of the quad is not D, the prefix code of
symbol 0 (end of quad) follows it. A quad therefore takes at most four
symbols.

Prefix table
~~~~~~~~~~~~

The prefix table has 64 entries, one for each symbol, each a length L (0 to
16) and a code. An entry writes the low L bits of its code, most significant
first. Symbols 16, 32 and 48 are never used. Software loads the table while
the encoder is idle. The encoder does not check that the table is a prefix
code. An entry of length 0 that a plane needs writes nothing and sets the
``TABLE_MISS`` interrupt status bit, and the packet is then not decodable.

Decoding
~~~~~~~~

A decoder that knows the table and the quantizer settings of the plane
rebuilds every level in the same order, with the same prediction, and obtains
``R[k]`` bit for bit. The reference model contains both the
encoder and such a decoder.

Operation
---------

Planes and throughput
~~~~~~~~~~~~~~~~~~~~~

Input samples arrive four to a beat in raster order, so a plane is 1,024
beats: beat b holds row ``b / 16``, columns ``4*(b % 16)`` to
``4*(b % 16) + 3``, sample j in ``pix_tdata[16j+11:16j]``. Bits
``pix_tdata[16j+15:16j+12]`` are ignored. ``pix_tuser[0]`` marks the first
beat, ``pix_tlast`` the last, and ``pix_tuser[2:1]`` on the first beat gives
the plane type (0 Y, 1 Cb, 2 Cr, 3 is passed on unchanged).

The encoder holds two planes in its tile buffer pairs. A plane loads into a
free pair; once it has fully arrived its down pass builds L3 to L0, and the
up pass then codes L0 to L4 at one quad a cycle. The down pass of the next
plane runs during the L4 phase of the current one. In steady state, with
both streams free of gaps, a plane takes about 1,450 core cycles against the
target of 2,048 (the figure ``bench_tile_cycles``). A plane whose packet is
longer than about 1,400 beats takes about one core cycle a beat, because the
output carries one beat a cycle. With ``LANES = 2`` the
quantizer and dequantizer take two cycles a quad, and a plane takes about
2,800 cycles, which misses the target. The block is therefore built with
``LANES = 4``, and two lanes remain a parameter value that is tested but not
implemented.

Input is accepted (``pix_tready`` high) while the encoder is enabled, not in
reset, and either inside a plane or with a free tile buffer pair and no
pause requested.

Settings and commit
~~~~~~~~~~~~~~~~~~~

Kernel select, the tag and the quantizer settings are written to shadow
registers at any time. Writing ``CTRL.COMMIT`` requests a commit. One core
cycle after the first beat of every plane, the plane takes a copy of its
settings, stored with its tile buffer pair:

* from the shadow registers, if a commit is pending (the pending request is
  then cleared);
* otherwise from the copy of the previous plane.

The up pass and the header use only the copy of the pair that they read, so
a plane is always coded with exactly one set of settings, however long its
encoding overlaps later commits. A commit is pending after a core reset, so
the first plane after it takes the shadow registers.

The prefix table is written only while the encoder is idle (``STATUS.IDLE``).
A write of ``TABLE_DATA`` at any other time returns an AHB ERROR response and
changes nothing. To change the table between planes, set ``CTRL.PAUSE``, wait
for ``STATUS.IDLE``, write the table and clear ``CTRL.PAUSE``.

Resets
------

The block has two resets, ``core_rst_n`` for the core domain and
``fabric_rst_n`` for the AHB side, both active low. Each clock must run
while its reset is asserted. Either clock may run slower than its rated
period. Each reset must stay low for at least eight cycles of each clock
(20 ns at the rated clocks).

``core_rst_n`` may be asserted and released at any time. It is synchronized
on both edges in each domain that it reaches, so the core logic enters reset
at the second or third rising edge of ``core_clk`` after the pin falls and
leaves it the same way after the pin rises. From the edge at which the reset
takes effect, ``pix_tready`` and ``bs_tvalid`` are low. A beat accepted
before that edge is lost with the plane that it belongs to.

``fabric_rst_n`` is the AHB reset (HRESETn). It is released synchronously to
``fabric_clk``, and its release is timed at the port like any AHB input. The
AHB front end leaves reset on the first ``fabric_clk`` edge after release, so
a transfer that the master starts in the first cycle after reset is
accepted. While the rest of the register path still leaves reset, the slave
inserts wait states.

A reset of one domain alone leaves the other domain running:

* After a core reset, input stays stopped until software sets
  ``CTRL.ENABLE``. The input port then discards beats up to the next beat
  that has ``pix_tuser[0]`` high. A packet that the reset cut short never gets
  its last beat; the first packet after the reset has the restart flag in its
  header and ``bs_tuser`` on its first beat, so the writer can discard the
  fragment. All core registers return to their reset values. A core reset
  leaves the prefix table undefined, as at power-up, so it must be loaded
  again after every core reset.
* While the core is in reset, every AHB access except to ``STATUS`` returns
  ERROR, and an access that was waiting for the core ends with ERROR.
  ``STATUS.CORE_RESET_SEEN`` is set and stays set until software clears it.
* A fabric reset alone leaves encoding running. An access in progress is
  abandoned. The core registers keep their values.

Errors
------

A plane whose markers are not at beats 1 and 1,024 is dropped. The input
then discards beats up to the next beat with ``pix_tuser[0]`` high, sets
``IRQ_STATUS.PLANE_DROPPED`` and counts the plane in ``DROP_COUNT``. The
cases are:

* a beat with ``pix_tuser[0]`` inside a plane: the plane is dropped, and that
  beat starts the next plane;
* ``pix_tlast`` on a beat other than the 1,024th, or a 1,024th beat without
  it: the plane is dropped;
* a beat without ``pix_tuser[0]`` where a plane should start: it drops one
  plane, which takes no settings copy, and it and the following beats are
  discarded.

One drop is counted for each plane that is dropped, however many beats are
discarded after it. Beats discarded after a drop or after a core reset add
no drop. A beat inside a plane that has both markers counts two drops, the
open plane and the one-beat plane that it starts.

Mode changes
------------

``CTRL.ENABLE`` stops input at once, also inside a plane, and the plane
continues when input is enabled again. ``CTRL.PAUSE`` stops input at the
next plane boundary; planes already received are still encoded and sent.
A beat with ``pix_tuser[0]`` inside a plane starts the next plane even while
``CTRL.PAUSE`` is set, and that plane is received in full. ``STATUS.IDLE`` is
high when no plane is being received, held, encoded or sent.

Scan test uses ``scan_en`` and ``test_mode``. With ``test_mode`` high, the
reset synchronizers are bypassed and the resets come straight from the pins.
With ``scan_en`` high, every clock gate is open. Both are low in functional
operation.

Clocking
--------

``core_clk`` (943 ps) clocks the datapath, both streams and the register
file. ``fabric_clk`` (2.5 ns) clocks the AHB slave and ``irq``, and is
asynchronous to ``core_clk``. Each AHB access is held in fabric registers
and handed to the core by a toggle request, and the result comes back by a
toggle acknowledge, each through a two-flop synchronizer. Status bits that
the fabric serves directly come through synchronizers of their own.

Clock gates (ICGx1_ASAP7_75t_R) stop the register banks that change rarely:
the settings copies, the prefix table and the shadow registers. Their enables
are forced on while the core is in reset.

Floorplan
---------

The block is an L, cut from a bounding box of 284.202 x 216.0 um by a notch
of 113.670 x 97.2 um (40% of the width by 45% of the height) at the upper
right, which the ISP statistics block fills. The die is the L itself, and
its core, inset 1.08 um, holds 49,263 um2. The size was fixed at RTL
freeze, as derived below. Before the freeze the outline followed the first
synthesis (a bounding box of 275.184 x 209.25 um).

============================ ==================================================
item                         placement
============================ ==================================================
``u_tile0`` to ``u_tile3``   two columns of two along the west edge, facing
                             each other across a 24 um channel that holds the
                             input, tile control and down pass; pixel pins
                             enter between the rows
``u_echelon``, ``u_recon0``  back to back with the second tile column
``u_recon1``                 against the notch edge, facing the predictor
predictor, lanes             the centre of the left arm, toward the inside
                             corner
``u_coefq0``, ``u_coefq1``   at the west end of the right arm, pins facing the
                             lanes
coder, packer, registers     the right arm, next to their south-edge pins
============================ ==================================================

Every SRAM stands in R0 or MY, never rotated, with a 1.5 um keep-out and its
pin edge facing the logic that uses it. Pixel pins, ``core_clk``,
``core_rst_n``, ``scan_in``, ``scan_en`` and ``test_mode`` are on the west
edge. Bitstream, AHB, ``irq``, ``fabric_clk``, ``fabric_rst_n`` and
``scan_out`` are on the south edge of the right arm. The notch edges carry
no pins. Signals route on M2 to M7.

Both ``core_rst_n`` synchronizers, core and fabric, are placed next to
the pin. The pin's arrival is the mean clock latency plus 40% of the period,
and its bound is one period from the clock edge, so less than 100 ps is left
for the wire inside the block.

The supply pins are the block's own M7 straps, a VDD/VSS pair every 12 um.
Each strap is one 0.544 um wire, the widest that M7 takes, so a pair spans
1.824 um. The integration notes give the strap centres.

The top's M7 straps lie over the block's and take a fifth of M7's tracks,
2.4 um of every 12 um. Each top strap therefore takes 1.2 um of M7 track
width (18.75 tracks at the 0.064 um pitch), centred on the block strap of
its net. No block signal wire or via may lie on M7 within that width or
within M7's 0.072 um spacing to a wire that wide, so every block signal
shape on M7 keeps 0.672 um from a strap centre. The two keep-outs of a pair
overlap, and each pair closes 2.624 um of every 12 um (41 of the 187 tracks)
to block signals. The widest strap that the top can draw in its 1.2 um is
two 0.544 um wires on a 0.64 um pitch, 1.184 um in all, and the read-back of
the hand-off views draws it so. Release 1.0 kept only its own straps clear
and left signal wires in these tracks, and release 1.1 clears them by a
metal-only ECO (Strap track ECO, below).

Below the M7 straps, M6 straps every 6 um, M5 straps every 5.4 um and the
M1/M2 rails carry the current, with M5 straps across each SRAM's M4 supply
bars. With every net toggling 0.2 times a cycle at the slow corner, and 4 mW
for each 256x128 SRAM and 2 mW for each two-port, this grid dropped 2.8% at
worst, an estimate that the workload's own power replaces at sign-off.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 7a77a07. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline that the
starting utilization of 52% gives is set from the routed design of run 7
(runs, second pass to GDS): standard cells of 15,218 um2, the cell area that
sign-off measured, and macros of 10,393 um2, together 25,611 um2, which need
an L core of 25,611 / 0.52 = 49,252 um2.

The bounding box keeps the ratio 250:190 (H = 0.76 W), the notch is 40% of
the width by 45% of the height, and the core is inset 1.08 um, so the L's
core area is (W - 2.16)(H - 2.16) - 0.4 W x 0.45 H. That area reaches
49,252 um2 at W = 284.18 um. On the site grid (0.054 x 0.27 um) the outline
is:

===================== =====================
item                  value
===================== =====================
bounding box          284.202 x 216.0 um
bounding box area     61,388 um2
notch                 113.670 x 97.2 um, corner at (170.532, 118.8)
L area                50,339 um2
L core area           49,263 um2 (52.0% for 25,611 um2)
===================== =====================

Run 7 and the runs before it used the first outline, whose core of
46,170 um2 the routed cells and macros of run 7 fill to 55.5%, and so did
run 8. Run 9 and later take the frozen outline. The macro and pin places
follow from the outline's corners, so they moved with it.

The RTL has changed once since the freeze:

=============================================== ==========================================
change                                          reason
=============================================== ==========================================
The register block acts on a plane's first      Run 7's sign-off missed setup by 53.2 ps
beat one core cycle after it is accepted, so    from ``pix_tvalid`` to those enables. The
the clock gates of the saved settings copies    tree clocks each gate about 190 ps ahead
take their enable from flops. Requests that     of its flops. Moving the gates to the
meet a first beat now resolve one cycle later   leaves of their subtrees gained 80 ps of
(interface, requests that meet).                clock and lost it to the enable's fanout.
=============================================== ==========================================

Size
----

The plan estimated about 50,000 placed cells, 57,000 by the unit estimates
below once the register file was corrected to 7,500. The block places
107,794 cells and nine SRAMs at run 18 (runs, tenth pass), so the planned
size is now about 108,000 placed cells, the sum of the units as measured.
``make cell-count`` counts the final netlist by unit. A cell whose instance
path names a unit belongs to it. Synthesized logic keeps no path in the
flat netlist, so each such cell, and every buffer that the flow adds, goes
to the unit of the nearest named flip-flop, clock gate, SRAM or port in its
fanout. Logic in front of an SRAM goes to the unit that owns the SRAM, and
an output port's buffer to the unit of the port. Hold buffers carry the
name that hold repair gives them, and the other repair buffers the names of
placement, slew, wire-length and port buffering.

=================== ======== ====== ===== ====== ===== ====== ===== ======= =====
unit                estimate flops  gates logic  hold  repair clock total   ratio
=================== ======== ====== ===== ====== ===== ====== ===== ======= =====
venc_pix_in         1,500    65     0     229    232   97     0     623     0.42
venc_tile_buf       2,500    539    0     1,932  201   328    0     3,000   1.20
venc_down           4,000    776    0     3,272  424   138    0     4,610   1.15
venc_seq            2,000    159    0     341    22    37     0     559     0.28
venc_upsample       12,000   3,437  0     33,544 63    2,369  0     39,413  3.28
lanes               14,000   1,319  0     16,453 370   911    0     19,053  1.36
venc_coef_queue     1,500    763    0     2,809  234   224    0     4,030   2.69
venc_coder          9,000    1,958  64    8,834  169   796    0     11,821  1.31
venc_pack           3,000    363    0     3,418  17    201    0     3,999   1.33
registers           7,500    5,597  146   6,160  5,010 767    0     17,680  2.36
encoder glue                 238    0     244    25    47     0     554
reset synchronizers          8      0     4      19    11     0     42
scan ports                   0      0     0      0     19     0     19
clock tree                   0      0     0      0     7      2,384 2,391
all                 57,000   15,222 210   77,240 6,786 5,952  2,384 107,794 1.89
=================== ======== ====== ===== ====== ===== ====== ===== ======= =====

Flops include the two lockup latches, and logic includes the tie cells. The
lanes are ``venc_dd_fwd``, ``venc_quant``, ``venc_dequant``, ``venc_dd_inv``
and ``venc_recon``, and the registers are ``venc_regs``, ``venc_ahb`` and
``venc_reg_bridge``. The clock tree holds the tree builder's buffers and
its 606 dummy loads, and seven buffers on the clock root nets.

Three units exceed 1.5 times their estimate.

The predictor (``venc_upsample``, 3.3 times) delivers a whole quad of
prediction every cycle with the kernel chosen at run time. Its window holds
6 x 6 recon words (1,728 flops), the 12 x 12 samples of the level below
around an 8 x 8 quad block. Every cycle a 12-to-1 column selection and a
5-of-12 row selection feed each vertical filter, one for the last column of
the current quad and one for the first columns of the next quad row, and
two horizontal filters give the even and odd phase. Every tap of every
filter is one of four constant kernels, so each product is built from up to
eight signed power-of-two terms that the kernel setting selects, summed in
carry-save form at 28 bits.

The register file (``registers``, 2.36 times) keeps a plane's quantizer set
three times. The shadow set (20 entries of step, reciprocal, dead zone and
offset, 1,300 flops), the two saved copies that the tile buffer pairs point
at (2,668 flops with kernel and tag) and the copy that the up pass reads
(1,300 flops) make 5,268 flops. Each copy is loaded by a direct
register-to-register path between clock gates, and the gated branches of
the tree differ enough in delay that these paths take 5,010 hold buffers.

The coefficient queue (``venc_coef_queue``, 2.7 times) keeps a 64-bit
significance map for each of four block descriptors (256 flops), a
three-entry output buffer for the read data (192 flops) and the
write-side registers of both two-ports.

The count found no cell without a function. Every cell reaches a named
flip-flop, clock gate, SRAM or port, no flip-flop's output reaches only scan
inputs, and the only cells that drive nothing are the tree builder's 606
dummy loads, which balance the leaf delays. The 448 tie cells hold the
SRAMs' unused data bits (the top four bits of each 16-bit container, and
the upper half of each recon word) and the two-ports' write masks, one cell
for each pin as the flow places them. No cell was removed.

Test
----

Every flip-flop has a synchronous reset or none, because no scan flip-flop in
the library has an asynchronous one. Data pipeline registers have no reset.
Scan uses eight chains, stitched after placement and balanced within 5%; a
chain that passes from one clock to the other gets a lockup latch there, and
no chain ends on a synchronizer's first stage. The scan ports are declared in
the RTL, with ``scan_out`` tied low until the chains are stitched.

After a capture, ``scan_en`` must reach every SE pin of the scan flops and
clock gates within one shift period (10 ns), counted from the mean clock
arrival with the 40% port budget, and must meet hold there. Both modes hold
``scan_en`` by case analysis, so sign-off never times its transition. The
flow repairs hold on the ``scan_en`` paths alone after the clock tree, and
``make scan-enable`` times them on the final database at SS and FF.

Strap track ECO
---------------

Release 1.1 is release 1.0 with the top's strap tracks cleared by a
metal-only ECO. The RTL and the flow scripts of release 1.0 stay as they
are, so ``make`` rebuilds release 1.0's final database, and ``make
eco-straps`` works on a copy of it in the flow variant ``straps``.

The ECO lays an M7 routing blockage over each strap's 1.2 um track width,
and the router keeps M7's spacing to it. Every signal net with an M7 wire or
via in a keep-out loses its wires and is routed again, globally and in
detail. Every other net keeps its wires. For the detailed route it is held
as fixed special wiring, and its own wires are put back unchanged afterwards.
The access points of the routed database are kept. Where a marker of the
detailed route names a held net, that net and the rerouted net beside it are
routed again in a further round. Each round is checked with every wire as
a regular wire, because the router does not check every rule against
special wiring, and a round is clean when it has no marker that release
1.0's database lacks. ``make eco-straps`` stops after five rounds. The flow
places its decap and filler cells before detailed routing and has no metal
fill, so the ECO has no fill step, and the final stage extracts the new
wires. Cells, places, the clock tree, the pins and the power grid are not
touched. The block's
straps keep their 0.544 um width, because the pins must stay as released.

The ECO has a sign-off configuration of its own with the same limits. Its
frozen table compares ports, netlist, logic, clock tree, placement, base
layers, pins, pin order and outline with release 1.0's final database, and
its goals allow no cell to be added, removed, resized or moved. ``make
strap-tracks`` checks the final layout and the abstract against the
keep-outs, and ``make strap-tracks-base`` shows the same check failing on
release 1.0.

