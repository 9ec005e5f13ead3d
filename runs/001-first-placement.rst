.. ============================================================================
.. 001-first-placement.rst
.. First full netlist through detailed placement
.. ============================================================================

=========================================
Run 001: first placement of the full RTL
=========================================

The first complete RTL (commit ce52d8b) was synthesized and taken through
detailed placement with ``make place``, 4 threads. It decided the outline
and the cell count that replace the plan's estimate.

Synthesis gave 22,188 cells (5,857 flip-flops, 150 clock gates) and
3,344 um\ :sup:`2` of cell area. With the SRAMs at 12,449 um\ :sup:`2` the
outline script sized the die at 207.792 x 159.840 um (core 203.472 x
155.520 um). After the scan swap, slice placement and repair, 28,491
standard cells were placed at 52.5% utilization. All 5,853 scan flip-flops
were stitched into eight chains (seven of 827 or 828 on ``clk``, one of 61
on ``aclk``).

The worst setup path at SS with ideal clocks is a first-stage adder tree
sum.

.. code-block:: none

   Startpoint: g_lane[8].u_lane.square[3]$_SDFF_PP0_
   Endpoint:   g_channel[0].u_tree.low_partial[16]$_SDFF_PP0_
   -9.39 slack (VIOLATED)
   clk period_min = 952.39   aclk period_min = 1328.49

Synthesis built the four-input partial sum as chains of full adders for
area. The miss is inside the 5% of the period allowed at placement, so the
RTL was left as it is and the path goes to clock tree and repair. Hold at
the SRAM address pins was -6 ps before the tree, which hold repair after
the tree must cover.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clk WNS / TNS, SS, ideal clock
     - -9.39 ps / -9.39 ps
   * - aclk WNS
     - met (minimum period 1328 ps)
   * - Utilization
     - 52.5%
   * - SLVT share
     - 0%

Not run: clock tree, routing and sign-off.
