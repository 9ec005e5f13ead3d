.. ============================================================================
.. integration.rst
.. Notes for instantiating the Baeza-BMS hard macro
.. ============================================================================

=================================
Baeza-BMS integration notes
=================================

1 Block
=======

Baeza-BMS is delivered as one hard macro, ``baeza_bms``, on ASAP7. The SoC
instantiates it four times, once per texture unit. Each copy is identical and
needs its own clocks, resets, texel cache port, command source and AXI4-Lite
slot.

2 Clocks
========

``clk`` runs at 943 ps. ``aclk`` must be ``clk`` divided by two, with its
rising edges on every other rising edge of ``clk``. The block times every
path between the two clocks as synchronous and has no synchronizer between
them, so the SoC must balance the two pins. The table gives the limit on the
skew between them, which the block's constraints carry as extra setup and
hold uncertainty on every path between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Limit at the macro's pins
     - Slow corner (SS)
     - Fast corner (FF)
   * - Skew between the rising edges of ``clk`` and ``aclk``, either sign
     - 25 ps
     - 25 ps

The limit covers the separate delay of the two clocks outside the block,
including its on-chip variation (for example 5% of 250 ps of unshared
insertion delay). The timing views are written against the clock pins, with
the block's own insertion delay inside them.

3 Resets
========

``rst_n`` and ``aresetn`` may be asserted and released at any time. Each
passes a two-stage synchronizer inside the block in both directions, so the
block enters reset at the second rising edge of its clock after the pin is
sampled low and leaves it likewise. Until then its ports go on completing
transfers, which the reset then drops. The SoC must hold each pin low for at
least two rising edges of its clock, with the clock running.

When ``rst_n`` is asserted, the texel cache must drop every fill request of
this block that it has not yet returned, including those that it accepts
until the block enters reset. A return that arrives after a core
reset cannot be told apart from a return for a new request.

In test mode (``scan_mode`` = 1) the reset pins act directly on the logic.

4 Pins
======

Pins are placed by interface. The table lists the edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - South
     - ``fill_req_*`` and ``fill_rsp_*``, along the full length
   * - West
     - ``cmd_*``, ``res_*``, ``scan_*``
   * - North
     - ``clk``, ``rst_n`` (centre), ``aclk``, ``aresetn``, ``s_axi_*``,
       ``irq``

Signal pins are on M4 along the west edge and on M5 along the north and
south edges, within the M1 to M7 signal stack. The block's
supply pins are VDD and VSS on M9. M8 and M9 above the block carry its own
grid only.

5 Power
=======

The static drop inside the block is held to 3% of the supply per rail, at SS
with each SRAM counted at 2 mW. The SoC's own grid adds its drop to that
figure at the block's M9 pins, so the SoC budget for the path to those pins
must leave the block's share free.

6 Views
=======

The hand-off views are built by ``make views`` from the routed database
into ``build/baeza_bms/views``. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``baeza_bms.gds``
     - full layout; the eight ``fakeram7_64x256`` are references to empty
       cells, to be replaced by the SRAM layout at the SoC's merge
   * - ``baeza_bms.lef``
     - abstract with pins and obstructions
   * - ``baeza_bms_ss.lib``, ``baeza_bms_ff.lib``
     - timing models at SS and FF, each written in a session with only its
       corner loaded, from the functional constraints without the driving
       cells
   * - ``baeza_bms.v``
     - final netlist, scan chains stitched
   * - ``baeza_bms_ss.spef``, ``baeza_bms_ff.spef``
     - parasitics; ASAP7 has one set of extraction rules, so both are equal
   * - ``func.sdc``, ``shift.sdc``
     - the functional and shift constraints of the block

Paths through the SRAMs rest on their typical-only timing view and are
estimates. The scan chains are listed in ``scan_chains.rpt`` beside the
flow's reports, eight chains of up to 828 flip-flops, which invert at
every stage because the scan flip-flops have only an inverted output.
