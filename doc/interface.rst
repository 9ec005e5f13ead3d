.. ============================================================================
.. interface.rst
.. Baeza-BMS ports, registers and behaviour
.. ============================================================================

=====================================
Baeza-BMS interface specification
=====================================

1 Function
==========

Baeza-BMS compares a reference block of RGBA8 texels against a target block
of the same size and returns, for each of the four channels, the sum of the
absolute differences (SAD) or of the squared differences (SSD). The block
fetches both blocks from the texel cache in aligned 8-texel groups, keeps
recent blocks resident in two footprint buffers, and serves one command
after another in the order in which they were accepted.

For a command with reference origin (xr, yr), target origin (xt, yt),
width W, height H and channel c, the result is

.. code-block:: none

   sum[c] = sum over r = 0..H-1, i = 0..W-1 of  d(ref(xr+i, yr+r)[c], tgt(xt+i, yt+r)[c])

   d(a, b) = |a - b|          for SAD
   d(a, b) = (a - b) * (a - b) for SSD

with a and b unsigned 8-bit channel values. The sums are exact. The largest
sum, an SSD of 256 texels at 255, is 16,646,400 and fits the 32-bit field.
Coordinates are 16-bit and all arithmetic on them (xr + i, yr + r and the
group addresses below) is modulo 2\ :sup:`16`. A coordinate that lies outside
the texture is resolved by the cache (wrap or clamp), so the block treats
every 16-bit value alike.

A texel is 32 bits with channel 0 (R) in bits 7:0, channel 1 (G) in 15:8,
channel 2 (B) in 23:16 and channel 3 (A) in 31:24.

The block is built as four parts: the 1.06 GHz part ``baeza_bms``, its
1.20 GHz grade ``baeza_bms_fast``, the compact part ``baeza_bms_compact``
and the deep-buffer part ``baeza_bms_deep``. They have the same ports,
commands, registers and cycle counts. The first three, the released parts,
keep one footprint in each buffer half. The deep-buffer part keeps eight
(section 4.4), has its own ``ID`` value (section 7) and a bound on an
interleaved stream of references (section 5). A rule that names no part
holds in all four.

2 Ports
=======

All ports are synchronous. The table lists every port of ``baeza_bms``.

=====================  =====  =====  ======  ================================================
Port                   Dir    Width  Clock   Description
=====================  =====  =====  ======  ================================================
``clk``                in     1              core clock, 943 ps
``rst_n``              in     1              core reset, active low, asynchronous assertion
``cmd_valid``          in     1      clk     command valid
``cmd_ready``          out    1      clk     command ready
``cmd_data``           in     96     clk     command word (section 3)
``res_valid``          out    1      clk     result valid
``res_ready``          in     1      clk     result ready
``res_sum``            out    128    clk     channel c sum in bits 32c+31:32c
``res_tag``            out    16     clk     tag of the command
``res_error``          out    1      clk     fill or format error, sums are zero
``fill_req_valid``     out    1      clk     fill request valid
``fill_req_ready``     in     1      clk     fill request ready
``fill_req_surface``   out    8      clk     surface
``fill_req_x``         out    16     clk     x of the first texel of group g (8g), bits 2:0 zero
``fill_req_y``         out    16     clk     row
``fill_rsp_valid``     in     1      clk     fill return valid
``fill_rsp_ready``     out    1      clk     fill return ready, driven by a flip-flop
``fill_rsp_data``      in     512    clk     groups g and g+1 (section 4)
``fill_rsp_error``     in     1      clk     the fill failed, data is not used
``aclk``               in     1              AXI4-Lite clock, 1886 ps, clk divided by 2
``aresetn``            in     1              AXI reset, active low, asynchronous assertion
``s_axi_awvalid``      in     1      aclk    write address valid
``s_axi_awready``      out    1      aclk    write address ready
``s_axi_awaddr``       in     12     aclk    write byte address
``s_axi_wvalid``       in     1      aclk    write data valid
``s_axi_wready``       out    1      aclk    write data ready
``s_axi_wdata``        in     32     aclk    write data
``s_axi_wstrb``        in     4      aclk    write byte strobes
``s_axi_bvalid``       out    1      aclk    write response valid
``s_axi_bready``       in     1      aclk    write response ready
``s_axi_bresp``        out    2      aclk    write response, always OKAY (0)
``s_axi_arvalid``      in     1      aclk    read address valid
``s_axi_arready``      out    1      aclk    read address ready
``s_axi_araddr``       in     12     aclk    read byte address
``s_axi_rvalid``       out    1      aclk    read data valid
``s_axi_rready``       in     1      aclk    read data ready
``s_axi_rdata``        out    32     aclk    read data
``s_axi_rresp``        out    2      aclk    read response, always OKAY (0)
``irq``                out    1      aclk    interrupt, active high level
``scan_en``            in     1      clk     scan shift enable, 0 in functional mode
``scan_mode``          in     1              test mode, 0 in functional mode
``scan_in``            in     8      clk     scan chain inputs
``scan_out``           out    8      clk     scan chain outputs
=====================  =====  =====  ======  ================================================

Every valid/ready channel follows the same rules. A transfer takes place at
a rising clock edge at which valid and ready are both 1. Once valid is 1 it
stays 1, with its payload unchanged, until the transfer or a reset of its
domain (section 8, and section 4.3 for the texel cache). Ready may rise and
fall at any time and may wait for valid. In the RTL ``scan_out`` is tied to
0; the chains are stitched after placement.

3 Commands
==========

The command word is given below. Bits that are not listed are reserved.

=========  =====================  ===========================================
Bits       Field                  Meaning
=========  =====================  ===========================================
15:0       ``ref_x``              reference x, texels, signed
31:16      ``ref_y``              reference y, texels, signed
47:32      ``tgt_x``              target x, texels, signed
63:48      ``tgt_y``              target y, texels, signed
64         ``wide``               0 for a width of 8, 1 for a width of 16
68:65      ``height_m1``          height minus one (1 to 16 rows)
69         ``ssd``                0 for SAD, 1 for SSD
85:70      ``tag``                returned with the result
95:86      reserved               must be 0
=========  =====================  ===========================================

A command with a reserved bit set is a format error. It is accepted, makes no
fill request, leaves the footprint tags alone and counts no hit. It returns a
result in its place in the order with ``res_error`` set, ``res_sum`` zero and
its tag, and sets the format error bit of ``STATUS``.

The reference surface and the target surface of a command are the values of
``REF_SURFACE`` and ``TGT_SURFACE`` that stand just before the ``clk`` edge
one cycle after the command's handshake edge, so a command whose handshake
edge is at or after a register write's handshake edge uses the new value and
an earlier one the old value. A register write whose response handshake has completed applies
to every command accepted after that response.

Results leave in the order in which the commands were accepted. ``res_sum``,
``res_tag`` and ``res_error`` are valid while ``res_valid`` is 1.

4 Texel cache port
==================

4.1 Footprints
--------------

The footprint of a block at (x, y) with width W and height H is the rows y to
y+H-1 of the groups g0 = floor(x/8) to g0+W/4-1, so it holds W/8 pairs of
groups a row: (g0, g0+1) and, for a width of 16, (g0+2, g0+3). For a width
of 16 the last group, g0+3, is fetched but never read, because x+15 lies in
group g0+2 at most. The origin of
the footprint is (8·g0, y), that is (x with bits 2:0 cleared, y).

Two blocks have the same footprint when their surfaces, the x with bits 2:0
cleared, y, width and height are all equal. Each footprint buffer (one for
references, one for targets) has two halves, and in the released parts each
half holds one footprint with its tag (the deep-buffer part in section 4.4).
A command finds its reference in the reference buffer and its target in the
target buffer. A footprint that is in a valid tag is resident and is not
fetched again.

A footprint that is not resident takes the half of its buffer that the
command accepted just before it does not use, and that half's tag is
replaced at once. After a core reset, and while no command has been accepted,
half 0 is taken first. Residency and allocation are decided at the ``clk``
edge one cycle after the command's handshake edge (C+1), in command order,
against the tags as they stand just before that edge. These include every
tag written by the commands accepted earlier, the one accepted in the cycle
just before included. Two commands on one new footprint back to back
therefore fetch it once: the second finds it resident and reads it after the
first one's fill. A command with a format error uses no half and does
not count as the command before the next one. Tags are cleared by a core
reset, an AXI reset, ``INVALIDATE``, a write to the buffer's surface register
and a failed fill (section 6).

4.2 Requests
------------

A command fetches its non-resident reference footprint first, then its
non-resident target footprint. A footprint is fetched row by row from r = 0,
and within a row from pair k = 0. The request for row r and pair k carries

* ``fill_req_surface``: the command's surface for that footprint,
* ``fill_req_x``: 8·g0 + 16k modulo 2\ :sup:`16`,
* ``fill_req_y``: y + r modulo 2\ :sup:`16`.

A command's requests follow every request of the commands accepted before
it. They start as soon as the command has been accepted, before the commands
ahead of it have finished, and there is no limit on the number of requests
outstanding.

4.3 Returns
-----------

The cache returns exactly one word for each request, in request order. Bits
255:0 hold the even-numbered group of the pair and bits 511:256 the
odd-numbered one, and within a group texel j of the group lies in bits
32j+31:32j. ``fill_rsp_ready`` is driven by a flip-flop. It can stay low for
any number of cycles while a return waits for a buffer half that an earlier
command is still reading. A return with ``fill_rsp_error`` set marks the fill
of its footprint as failed (section 6).

After ``rst_n`` is asserted, the cache must drop every request that it has
not yet returned, including those made at E1 and E2 (section 8 and the
integration notes). The cache may withdraw a return from the assertion of
``rst_n``. Returns taken at E1 and E2 are dropped.

4.4 Deep-buffer part
--------------------

In ``baeza_bms_deep`` each buffer half is one even and one odd SRAM of 256
words of 256 bits and holds eight footprint slots. Slot s takes words 32s to
32s+31, and row r and pair k of the footprint in slot s lie at word
32s+2r+k, where the released parts use word 2r+k. Each buffer has sixteen
tags, one for each slot, with the key of section 4.1 and a valid bit. A
footprint that equals a valid tag of its buffer is resident in that slot.
No two valid tags of one buffer are ever equal.

A footprint that is not resident takes a half by the rule of section 4.1
and, within that half, the slot named by the half's allocation pointer,
whose tag is replaced at C+1. Each half of each buffer has its own 3-bit
pointer, four in all. A pointer advances by one, modulo 8, at every
allocation into its half, also when the new tag is cleared at the same edge
(section 9). The slots of a half are therefore replaced in allocation order,
and the ninth allocation into a half replaces the first. In a stream in
which every command misses a buffer the halves alternate, so the seventeenth
new footprint replaces the oldest of the sixteen.

``rst_n`` returns the pointers to 0. Nothing else moves them: an AXI reset,
``INVALIDATE``, a surface write and a failed fill clear tags and leave the
pointers alone, and a format-error command uses no half and no slot. Each of
these clears acts on all sixteen tags of a buffer (a failed fill on the tag
of its own slot) at the same edges as on the two tags of the released
parts, and sections 8 and 9 apply to every slot.

A later command can replace a slot that an earlier command still has to read.
The return for that half waits (``fill_rsp_ready`` low) until every earlier
command has issued its last read of the half, whatever the slot, so the
earlier command reads the old footprint and the later command the new one. A
slot is never allocated again while the command that filled it is still
queued, because eight allocations into a half take eight commands and at most
four commands are queued (accepted and not yet past their last read). A
command that finds a slot whose fill is in flight is resident, reads the slot
after that fill and carries that fill's error (section 6), in every slot.

5 Timing of a command
=====================

In every part, an 8x8 command with both footprints resident accepted into an
idle block raises ``res_valid`` 19 cycles after the cycle of its handshake
(bound 22). With the reference resident, a stream of 8x8 commands produces one
result every 8 cycles, and a stream of 16x16 commands one every 32 cycles,
provided that ``res_ready`` stays 1 and the cache accepts every request and
returns one word a cycle with a hit latency of at most 12 cycles (each return
offered for a handshake at most 12 ``clk`` edges after its request's
handshake). A command of width 8 compares one row a cycle and one of width 16
one row every two cycles.

An interleaved stream takes sixteen references in turn (command n uses
reference n modulo 16), all of one size, and gives each command a target
that is not resident. Its figure is the mean number of cycles between
results from the second round of references on, with ``res_ready`` at 1 and
a cache that accepts every request and returns one word a cycle with a
fixed hit latency of 8 cycles. The testbench prints it as ``FIGURE
match_interval_8x8_interleaved`` for 8x8 commands and ``FIGURE
match_interval_16x16_interleaved`` for 16x16 commands. The deep-buffer part
keeps all sixteen references resident, and its figures are at most 8 and
32. The released parts miss the reference on every command and fetch two
footprints for each, so they run at about 16 cycles an 8x8 and 64 cycles a
16x16 at best. Their figures are reported without a bound.

6 Errors
========

A command ends with ``res_error`` set and ``res_sum`` zero when it has a
format error, or when any return of the fill that delivered one of its two
footprints had ``fill_rsp_error`` set. That includes a command that found the
footprint resident while its fill was still in flight. A failed fill clears
its own tag when the failed return is captured, so a later command fetches
that footprint again, and it clears no tag once a later allocation has
replaced that tag. The error bit of ``STATUS`` is set once for each failed
return.

7 Registers
===========

The AXI4-Lite slave decodes byte addresses 11:2 and ignores bits 1:0. Every
register is 32 bits. Bits outside a register's fields read 0 and ignore
writes. Reads of an address not listed return 0 and writes to it are ignored;
every response is OKAY. The table lists the registers.

=======  ================  ======  ============  ============================================
Offset   Name              Access  Reset         Fields
=======  ================  ======  ============  ============================================
0x000    ``CONTROL``       W       0             bit 0 ``INVALIDATE``: write 1 to clear every
                                                 footprint tag; bit 1 ``CLEAR_COUNTERS``: write
                                                 1 to zero the four counters; reads 0
0x004    ``STATUS``        R/W1C   0             bit 0 ``FILL_ERROR``, bit 1 ``FORMAT_ERROR``;
                                                 sticky, write 1 to clear
0x008    ``IRQ_ENABLE``    R/W     0             bits 1:0 enable the ``STATUS`` bits onto ``irq``
0x00C    ``REF_SURFACE``   R/W     0x00          bits 7:0, reference surface
0x010    ``TGT_SURFACE``   R/W     0x01          bits 7:0, target surface
0x014    ``CMD_COUNT``     R       0             commands accepted
0x018    ``RESULT_COUNT``  R       0             results delivered (``res`` handshakes)
0x01C    ``FILL_COUNT``    R       0             fill requests sent (``fill_req`` handshakes)
0x020    ``HIT_COUNT``     R       0             footprints found resident at acceptance
0x024    ``ID``            R       by part       bits 31:16 block code, bits 15:8 RTL
                                                 revision, bits 7:0 metal revision
=======  ================  ======  ============  ============================================

A write takes effect on the bytes whose ``s_axi_wstrb`` bit is 1. Writing
``REF_SURFACE``, even with an unchanged value, clears every tag of the
reference buffer (two in the released parts, sixteen in the deep-buffer
part), and writing ``TGT_SURFACE`` those of the target buffer. ``irq`` is 1
while ``STATUS & IRQ_ENABLE`` is not zero, and is driven by a flip-flop on
``aclk``. The counters are 32 bits and wrap, and they have the same
definitions in every part. A format-error command counts as accepted, and a
fill request counts once whether or not its return fails. ``HIT_COUNT``
counts each of the two footprints of a command separately, whichever slot
holds it.

The table gives the ``ID`` value of each part.

=====================  ==========  ==========  ============  ==============
Part                   ``ID``      Block code  RTL revision  Metal revision
=====================  ==========  ==========  ============  ==============
``baeza_bms``          0xB0000300  0xB000      0x03          0x00
``baeza_bms_fast``     0xB0000300  0xB000      0x03          0x00
``baeza_bms_compact``  0xB0000300  0xB000      0x03          0x00
``baeza_bms_deep``     0xB0010200  0xB001      0x02          0x00
=====================  ==========  ==========  ============  ==============

``ID`` is a constant of each part, which writes cannot change. A read of
0x024 returns the part's value whenever it completes: after either
reset, when accepted at the first ``aclk`` edge that may carry a transfer
after ``aresetn`` is released (R3 in section 8, with the data one edge
later), while ``rst_n`` alone holds the core in reset, and while commands,
fills and results are in flight. No read completes from the fall of
``aresetn`` through R2, and ``s_axi_rdata`` is 0 from E3 until the first
read after R2, as for every register. Writes to 0x024 are ignored and get the OKAY
response.

The block code names the design: 0xB000 for the released parts, which
share one function, and 0xB001 for the deep-buffer part. The RTL revision
names the RTL from which a part's base layers were built, counted from 0x01
within one block code. The metal revision counts the metal-only changes on
those base layers. An all-layer build from new RTL takes the next RTL
revision of its block code and sets the metal revision to 0x00. A metal
change leaves the RTL revision as it is and sets the next bit of the metal
revision from bit 0 upward (0x01, 0x03, 0x07 and so on).

Revision A of the released parts, releases 1.0 to 1.4, was built from RTL
revision 0x01 and has no ``ID`` register: it reads 0 at 0x024, as at any
address not listed. Revision B, releases 1.5 and 1.6, is revision A's base
layers with the first metal change and reads 0xB0000101. Revision C is an
all-layer build of the released parts from RTL revision 0x02, releases
1.7 and 1.8, and reads 0xB0000200. Revision D is an all-layer build from
RTL revision 0x03, release 1.9, and reads 0xB0000300 as the table gives.
The deep-buffer part's first base layers, release 1.6, read 0xB0010100, and
its second, built from RTL revision 0x02 in release 1.9, read
0xB0010200.

The AXI channels behave as follows.

* A write needs both the address and the data. ``s_axi_awready`` and
  ``s_axi_wready`` rise together for one cycle, one cycle after both valids
  are 1 with no write response pending, and the response follows in the
  next cycle.
* ``s_axi_arready`` is 1 whenever no read data is pending, and the data
  follows in the next cycle.
* At most one write and one read are in progress at a time.

``INVALIDATE``, ``CLEAR_COUNTERS``, the ``STATUS`` clear and the surfaces
lie in byte 0, so they act only when ``s_axi_wstrb[0]`` is 1. A surface
write without it leaves the register and the tags alone.

The table gives the ``clk`` edge at which each counter and status bit
changes.

=====================  ===========================================================
Event                  Edge
=====================  ===========================================================
``CMD_COUNT``          the command handshake edge
``RESULT_COUNT``       the result handshake edge
``FILL_COUNT``         one edge after the request handshake
``HIT_COUNT``          one edge after the command handshake
``FORMAT_ERROR``       the command handshake edge
``FILL_ERROR``         one edge after the failed return's handshake
Clear from AXI         one ``clk`` edge after the write handshake edge. At that
                       edge a counter is cleared and counts the events of that
                       edge (``HIT_COUNT`` can then read 2), and a ``STATUS``
                       bit set by an event stays set
=====================  ===========================================================

8 Clocks and resets
===================

``aclk`` is ``clk`` divided by two, with its rising edges on every other
rising edge of ``clk``, and both clocks are balanced at the block's pins. The
block times every path between them as synchronous.

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Each pin
passes a two-stage synchronizer on its domain's clock, when it falls as well
as when it rises, so the logic sees a reset change only at a clock edge. The
table gives the edges, where E1 is the first rising edge of the domain's clock
at which the synchronizer samples the pin low, and R1 the first at which it
samples the pin high again. Because the pins are asynchronous, E1 and R1 can
each fall one edge later than the first edge at which the pin has changed.

==============================  ==============================================
Edge                            Effect
==============================  ==============================================
Fall of ``aresetn``             ``s_axi_rvalid`` and ``s_axi_bvalid`` fall
                                with the pin, with no clock edge, and stay 0
                                until just after R2, as the AXI standard's
                                reset rule asks (AMBA AXI and ACE Protocol
                                Specification, section A3.1.2). A read beat
                                or write response held then is dropped.
E1 and E2                       Transfers still complete at these edges, but
                                for read data and write responses, which end
                                at the fall of ``aresetn``.
E2 to R2                        The domain's other ready and valid outputs
                                and ``irq`` are 0 from just after E2 until
                                just after R2, so no transfer completes at E3
                                to R2. ``irq`` falls just after E2.
E3 to R2, edges included        Every register of the domain is loaded with
                                its reset value, so a transfer made at E1 or
                                E2 is dropped.
R3                              The first edge that may carry a transfer.
==============================  ==============================================

A reset pin must stay low for at least two rising edges of its clock, and the
clock must run while it is low. ``clk`` must also run while ``aresetn`` is
low, because the enable of ``s_axi_rvalid`` and ``s_axi_bvalid`` samples the
pin on ``clk`` too. It keeps them at 0 from the pin's rise until E2 when the
pin is low for only two edges and E1 falls one edge late.

In test mode (``scan_mode`` at 1, ``scan_en`` at 0 for capture) the
synchronizers are bypassed and each reset pin acts on its domain directly.
The domain is in reset while its pin is 0, ``s_axi_rvalid`` and
``s_axi_bvalid`` are 0 while ``aresetn`` is 0, and the ports may complete a
transfer at the first rising edge of the domain's clock at which the pin is 1.

The table lists what each reset alone does.

===================  ================================================================
Reset                Effect
===================  ================================================================
``rst_n`` alone      Drops every accepted command, queued or outstanding fill and
                     result. Clears the footprint tags, the ``STATUS`` bits and the
                     four counters, and returns the deep-buffer part's allocation
                     pointers to 0 (section 4.4). The AXI registers
                     (``IRQ_ENABLE``, surfaces) keep their values and the AXI port
                     goes on answering.
``aresetn`` alone    Returns ``IRQ_ENABLE`` and the surface registers to their reset
                     values, clears every footprint tag, holds ``s_axi_rvalid`` and
                     ``s_axi_bvalid`` at 0 from the pin's fall and the other
                     ``s_axi_*`` ready and valid outputs and ``irq`` at 0 from just
                     after E2 (table above). Commands, fills and
                     results go on. Commands whose C+1 (section 4.1) is after
                     ``aclk`` edge E3 use the reset surfaces. The allocation
                     pointers keep their values and go on
                     advancing. The tags are cleared at every ``clk`` edge from
                     the one after ``aclk`` edge E2 through ``aclk`` edge R2, so
                     no footprint fetched then stays resident. ``STATUS`` and
                     the counters keep their values. An AXI write completed at
                     E1 or E2 still takes its effect in the core domain (a
                     clear, ``INVALIDATE``) one ``clk`` edge after its
                     handshake.
===================  ================================================================

9 Ordering where requests meet
==============================

The table gives the outcome wherever two requests meet on one address or
resource.

====================================================  ====================================================
Case                                                  Outcome
====================================================  ====================================================
Fill write and compare read on one buffer half        Never in the same cycle. A return for a half waits
                                                      (``fill_rsp_ready`` low) until every earlier command
                                                      has issued its last read of that half, whatever the
                                                      slot.
Allocation into a slot that an earlier command still  The tag is replaced at the later command's C+1. The
has to read (deep-buffer part)                        earlier command reads the old footprint and the
                                                      later command the new one, because the fill waits as
                                                      in the row above.
Allocation into a slot whose fill is in flight or     Never. A slot is allocated again only after eight
whose filling command is queued (deep-buffer part)    more allocations into its half, and at most four
                                                      commands are queued (accepted and not yet past
                                                      their last read).
Two fills in flight for one half (deep-buffer part)   They write different slots, since the pointer has
                                                      advanced between them. Their returns are written in
                                                      request order, each after every earlier command's
                                                      last read of the half.
Command resident in one slot of a half while an       The command reads in its turn after the commands
earlier fill writes another slot (deep-buffer part)   ahead, so after that fill. A fill writes its own
                                                      slot alone.
Command whose footprint matches a tag being replaced  The tag (in the deep-buffer part, the tag of the
                                                      allocated slot) is replaced when the replacing
                                                      command is accepted. A later command compares
                                                      against the new tag and is resident only if it
                                                      matches the new footprint, whose data it reads after
                                                      that fill.
Command accepted in the cycle after the command that  Resident, in the slot just allocated. It reads the
allocates its footprint                               footprint after that fill, carries its error, counts
                                                      in ``HIT_COUNT`` and allocates no slot.
Command that finds a footprint whose fill is in       Resident, in any slot. It reads the data after the
flight                                                fill has completed and carries the fill's error, if
                                                      any.
AXI write and read of one register in one cycle       The read returns the value before the write.
AXI clear of a ``STATUS`` bit against a new error     The error wins: the bit stays set.
Counter or ``STATUS`` read while it changes           The read returns the value as updated at the ``clk``
                                                      edge one cycle before the read handshake edge, that
                                                      is, after that edge's update and not before it.
Surface write against a queued command                Queued commands keep the surfaces they latched. The
                                                      tags of that buffer are cleared, so a command
                                                      accepted after the write response fetches again.
Surface write or ``INVALIDATE`` against a command     Let W be the write handshake edge and C the command
accepted near it                                      handshake edge. The register changes at W and the
                                                      tags are cleared at the ``clk`` edge W+1. A command
                                                      with C at or after W uses the new surface. Its
                                                      residency is decided at C+1 against the tags as they
                                                      stand before that edge, and a tag that it writes at
                                                      C+1 is cleared if C+1 is at or before W+1 and stays
                                                      if C+1 is later. So a command with C = W may find
                                                      resident a footprint that the write then clears, and
                                                      a command with C after W fetches its footprints,
                                                      which then stay resident. This holds for each of the
                                                      sixteen tags of the deep-buffer part.
Tag clear against an allocation at the same edge      The new tag is cleared or kept as the row above
(deep-buffer part)                                    gives, and the half's allocation pointer advances
                                                      either way. A failed return never clears the slot
                                                      being allocated, since that slot has no fill in
                                                      flight.
``INVALIDATE`` against a fill in flight               The fill completes and its commands use it; only
                                                      later commands see the cleared tags. This holds in
                                                      every slot.
Failed return against a command for that footprint    A command accepted at the failed return's handshake
                                                      edge or up to four edges after it may find the
                                                      footprint resident, and then reports the error, or
                                                      fetch it again; the order is free. A command
                                                      accepted later fetches it again. In the deep-buffer
                                                      part this holds for the footprint of the failed
                                                      slot, the other tags stay, and a fetch again takes
                                                      the slot that the pointer names.
``rst_n`` alone in mid-traffic                        Section 8. Nothing in flight survives.
``aresetn`` alone in mid-traffic                      Section 8. An AXI transfer in flight is dropped.
====================================================  ====================================================
