Integration notes
=================

Coucal-VENC is delivered as one hardened, flat block, ``venc``, for the
seven-metal stack (M1 to M7). This page lists what you receive and what the
block assumes of the chip around it.

Views
-----

================= ==================================================
view              content
================= ==================================================
GDS               the routed block, with no shape above M7
LEF               the L-shaped abstract, pins and M7 supply straps
Liberty           timing views at SS, TT and FF, one corner each
netlist           the final Verilog netlist, scan chains stitched
SPEF              extracted parasitics for each corner
SDC               ``venc_func.sdc`` and ``venc_shift.sdc``
technology script the script that writes the seven-metal platform
================= ==================================================

``make`` builds every view from the repository and the installed tools.
Views are not committed.

Outline and pins
----------------

The block is an L. The notch at the upper right, 40% of the width by 45% of
the height, is left for the ISP statistics block, and its two edges carry no
pins. The abstract obstructs every layer over the L and leaves the notch
free, so the top can place and route there. The platform has no OVERLAP
layer, so the obstructions alone give the outline.

================= =========================================================
edge              pins
================= =========================================================
west              ``pix_*``, ``core_clk``, ``core_rst_n``
south, right arm  ``bs_*``, ``ahb_*``, ``irq``, ``fabric_clk``,
                  ``fabric_rst_n``, ``scan_*``, ``test_mode``
================= =========================================================

Signal pins are on M4 and M5.

Power
-----

The block's supply pins are its own M7 straps, a VDD/VSS pair every 12 um at
the top's offset, each about 1.1 um wide. They take a fifth of M7's tracks
and line up with the top's straps, which connect to them by abutment over
the block. The grid below them (M6, M5 and the M1/M2 rails) is the block's.
The static IR-drop budget of the block is 3% of the supply on each rail, so
the top's share comes on top of it.

Clocks and resets
-----------------

``core_clk`` (943 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. Both must
run while their resets are asserted. Each reset must be held low for at least
eight ``fabric_clk`` cycles (20 ns). ``core_rst_n`` may change at any time.
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as the
fabric's reset controller does for HRESETn, because the AHB front end leaves
reset at the first edge after release.

Port timing
-----------

The constraints assume a BUFx4_ASAP7_75t_R driving each input and a 4 fF
load on each output. The delays outside the block are counted from the mean
clock arrival at the block's registers.

============== ====== ===============
ports          clock  outside budget
============== ====== ===============
``pix_*``      core   420 ps
``bs_*``       core   470 ps
``ahb_*``      fabric 1,000 ps
``irq``        fabric 1,000 ps
others         own    40% of period
============== ====== ===============

Test
----

Scan shift runs at 100 MHz on both clocks, with ``scan_en`` and
``test_mode`` high, through eight chains from ``scan_in[i]`` to
``scan_out[i]``. A chain that passes from one clock to the other has a
lockup latch there. The tester must clock both domains together in shift,
and hold ``core_rst_n`` and ``fabric_rst_n`` high for the whole shift. The
shift constraints therefore set no hold requirement on the two reset pins.
