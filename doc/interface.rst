Coucal-VENC interface
=====================

This page gives what is seen at the ports and registers of ``venc``, with the
outcome wherever two requests can meet on one address or resource. The
encoding itself and the bitstream are described in the specification.

Ports
-----

All streams are AXI4-Stream, and a beat is transferred on a rising edge of
its clock at which both valid and ready are high. Outputs are driven from
flip-flops, except where the table says otherwise.

================== ===== ====== ============ ==========================================================
port               dir   width  clock        function
================== ===== ====== ============ ==========================================================
core_clk           in    1      (clock)      core clock, 943 ps
core_rst_n         in    1      asynchronous core reset, active low
fabric_clk         in    1      (clock)      fabric clock, 2.5 ns, asynchronous to core_clk
fabric_rst_n       in    1      fabric_clk   AHB reset, active low, released synchronously
pix_tdata          in    64     core_clk     four samples, sample j in bits 16j+11:16j
pix_tvalid         in    1      core_clk     beat valid
pix_tready         out   1      core_clk     beat accepted
pix_tlast          in    1      core_clk     beat 1,024 of a plane
pix_tuser          in    3      core_clk     bit 0: beat 1 of a plane; bits 2:1: plane type on beat 1
bs_tdata           out   64     core_clk     packet bytes, byte 0 in bits 7:0
bs_tkeep           out   8      core_clk     bytes that hold data; all ones except on the last beat
bs_tvalid          out   1      core_clk     beat valid
bs_tready          in    1      core_clk     writer ready
bs_tlast           out   1      core_clk     last beat of a packet
bs_tuser           out   1      core_clk     first beat (header) of a packet
ahb_hsel           in    1      fabric_clk   AHB-Lite slave select
ahb_haddr          in    12     fabric_clk   byte address in the 4 KB window
ahb_htrans         in    2      fabric_clk   transfer type
ahb_hwrite         in    1      fabric_clk   write
ahb_hsize          in    3      fabric_clk   transfer size; only 2 (word) is accepted
ahb_hburst         in    3      fabric_clk   ignored
ahb_hprot          in    4      fabric_clk   ignored
ahb_hwdata         in    32     fabric_clk   write data
ahb_hready         in    1      fabric_clk   previous transfer complete
ahb_hrdata         out   32     fabric_clk   read data
ahb_hreadyout      out   1      fabric_clk   transfer done (low for wait states)
ahb_hresp          out   1      fabric_clk   ERROR response
irq                out   1      fabric_clk   level interrupt, registered
scan_in            in    8      (shift)      scan chain inputs
scan_out           out   8      (shift)      scan chain outputs, tied low in the RTL
scan_en            in    1      (static)     scan shift enable, low in functional operation
test_mode          in    1      (static)     scan test mode, low in functional operation
================== ===== ====== ============ ==========================================================

Port timing assumes a BUFx4_ASAP7_75t_R driving each input and a 4 fF load on
each output. The budgets outside the block are 420 ps for ``pix_``, 470 ps for
``bs_`` and 1,000 ps for ``ahb_`` and ``irq``, counted from the mean clock
arrival at the block's registers.

Pixel stream
~~~~~~~~~~~~

``pix_tready`` is high when the core is out of reset, ``CTRL.ENABLE`` is set,
and either a plane is being received or a tile buffer pair is free and
``CTRL.PAUSE`` is clear. ``pix_tready`` is low for one core cycle after a
beat that ends a plane, complete or dropped, when no plane is being received
after it. A beat without ``pix_tuser[0]`` where a plane should start does not
lower it. The framing rules and the handling of
malformed planes are in the specification. ``pix_tdata`` bits 16j+15:16j+12
and ``pix_tuser[2:1]`` on beats other than the first are ignored.

Bitstream
~~~~~~~~~

``bs_tdata``, ``bs_tkeep``, ``bs_tlast`` and ``bs_tuser`` are held while
``bs_tvalid`` is high and ``bs_tready`` low. ``bs_tkeep``, ``bs_tlast`` and
``bs_tuser`` are low from the core reset until the first beat. ``bs_tvalid`` never falls
without a transfer, except when the core reset takes effect.

AHB-Lite
~~~~~~~~

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Every register access inserts wait states while
the access crosses to the core and back; ``STATUS`` is answered from fabric
registers with one wait state. IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR response takes two cycles, as AHB-Lite requires.

A transfer returns ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not zero;
* the core is in reset, for any address but ``STATUS``, including an access
  that was waiting for the core when the reset took effect;
* it writes ``TABLE_DATA`` while the encoder is not idle.

An ERROR response changes no register. Addresses that hold no register read
as zero and ignore writes, with OKAY.

Registers
---------

Registers are 32 bits wide. Bits not listed read as zero and ignore writes.
All registers but ``STATUS`` live in the core domain and are reset by the core
reset.

======= =============== ====== ============================================================
offset  name            access function
======= =============== ====== ============================================================
0x000   ID              R      0x56454E43
0x004   CTRL            RW     bit 0 ENABLE, bit 1 PAUSE, bit 8 COMMIT
0x008   STATUS          R/W1C  bit 0 IDLE, bit 1 COMMIT_PENDING, bit 2 CORE_IN_RESET,
                               bit 3 CORE_RESET_SEEN (write 1 to clear)
0x00C   IRQ_STATUS      R/W1C  bit 0 PLANE_DONE, bit 1 PLANE_DROPPED, bit 2 TABLE_MISS
0x010   IRQ_ENABLE      RW     bits 2:0, one for each IRQ_STATUS bit
0x014   KERNEL          RW     bits 1:0 kernel select (shadow)
0x018   TAG             RW     bits 31:0 tag for the packet header (shadow)
0x01C   TABLE_INDEX     RW     bits 5:0 prefix table entry
0x020   TABLE_DATA      RW     bits 15:0 code, bits 20:16 length; the entry at TABLE_INDEX
0x024   PLANE_COUNT     R      bits 31:0 packets completed since the core reset
0x028   DROP_COUNT      R      bits 31:0 planes dropped since the core reset
0x100   QSTEP           RW     bits 15:0 step S (shadow)
0x104   QRECIP          RW     bits 16:0 reciprocal R (shadow)
0x108   QDEADZONE       RW     bits 15:0 dead zone Z (shadow)
0x10C   QOFFSET         RW     bits 15:0 reconstruction offset F (shadow)
======= =============== ====== ============================================================

The four quantizer registers repeat for each level and coefficient type, at
``0x100 + 16 * (4 * level + type)``, with level 0 to 4 and type 0 (A), 1 (H),
2 (V) and 3 (D). The last one, ``QOFFSET`` of L4 type D, is at 0x23C.

Reset values: every register is zero except ``ID``, ``QSTEP`` (1),
``QRECIP`` (65,536) and ``STATUS``, whose bits follow the state of the
block. ``CTRL.COMMIT`` reads 1 while a commit is pending, and a commit is
pending after the core reset. The prefix table has no reset value and must
be loaded before the first plane. A core reset leaves the prefix table
undefined, as at power-up, so it must be loaded again after every core
reset.

Register details
~~~~~~~~~~~~~~~~

* ``CTRL.COMMIT``: writing 1 requests a commit; writing 0 has no effect.
* ``TABLE_DATA``: a write stores the entry at ``TABLE_INDEX``, a read returns
  it, and either increments ``TABLE_INDEX`` modulo 64. A length above 16 is
  stored as 16.
* ``IRQ_STATUS``: PLANE_DONE is set when the last beat of a packet is
  transferred, PLANE_DROPPED when a plane is dropped and TABLE_MISS when an
  empty table entry is used. ``irq`` is high while any bit of
  ``IRQ_STATUS & IRQ_ENABLE`` is set.
* ``irq`` and ``STATUS`` bits 0 and 1 come through synchronizers and follow
  the core within two ``core_clk`` and two ``fabric_clk`` cycles.
  ``CORE_IN_RESET`` follows ``core_rst_n`` at the second ``fabric_clk`` edge
  after it falls or rises. ``CORE_RESET_SEEN`` is set when ``CORE_IN_RESET``
  rises and is cleared only by writing 1 to it or by the fabric reset. After
  power-up with both resets asserted together, ``CORE_RESET_SEEN`` reads 0.
* ``PLANE_COUNT`` and ``DROP_COUNT`` count in 32 bits and wrap modulo 2^32.

Requests that meet
------------------

A register write takes effect in one core cycle, after its data phase begins
and at least two ``fabric_clk`` cycles before its transfer completes.

============================================= ================================================================
requests                                      outcome
============================================= ================================================================
shadow register write in the core cycle       The plane takes the settings as they were before the write; the
after a plane's first beat                    write lands in the shadow registers for a later commit. A write
                                              in the cycle of the first beat itself is taken by the plane.
``CTRL.COMMIT`` write in the core cycle       The commit stays pending and applies at the next plane's first
after a plane's first beat                    beat. A commit written in the cycle of the first beat itself
                                              applies to the plane.
two commits before a first beat               One commit; the plane takes the shadow as it is one core cycle
                                              after its first beat.
``TABLE_DATA`` write while not idle           ERROR, nothing changes, ``TABLE_INDEX`` does not increment.
``TABLE_DATA`` write up to two core cycles    The write completes and the plane is coded with the new entry,
after a plane's first beat                    because the idle state that decides the write is registered
                                              twice. This holds for a write in the first beat's cycle too.
``IRQ_STATUS`` write 1 in the core cycle      Each ``IRQ_STATUS`` bit is set in the core cycle after its event
after an event on that bit                    (for PLANE_DONE, the last beat's transfer), and a clear in that
                                              cycle leaves it set.
``CTRL.ENABLE`` cleared inside a plane        No beat is accepted after the write has completed, and the plane
                                              resumes when ``CTRL.ENABLE`` is set again.
AHB access in the first cycle after the       Accepted; wait states until the register path has left reset,
fabric reset ends                             then completed as usual.
AHB access in the first cycle after the       ERROR while ``STATUS.CORE_IN_RESET`` is still high (up to the
core reset ends                               second ``fabric_clk`` edge after ``core_rst_n`` rises), then
                                              normal. ``STATUS`` reads are always served.
core reset with an AHB access waiting         The access ends with ERROR.
fabric reset with an access waiting           The access is abandoned; the core completes or drops it, and no
                                              later access sees its result.
core reset with ``pix_tvalid`` high           No beat is accepted from the edge at which the reset takes effect
                                              until ``CTRL.ENABLE`` is set again after it.
core reset with ``bs_tvalid`` high            ``bs_tvalid`` falls at the edge at which the reset takes effect;
                                              the packet is cut short without ``bs_tlast``.
============================================= ================================================================
