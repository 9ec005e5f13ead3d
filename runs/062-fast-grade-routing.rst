.. ============================================================================
.. 062-fast-grade-routing.rst
.. The 1.20 GHz grade's first layouts: repair target and routing room
.. ============================================================================

=============================================================
Runs 062a to 062z: the grade's first layouts
=============================================================

The grade was built with ``make final GRADE=fast`` from the grade's own
synthesis at 833 ps (22,558 cells against 22,291 at 943 ps), with the
1.06 GHz part's floorplan, slice placement and flow settings. Each run
stopped at the flow's global-route check, which fails on any gcell edge
over capacity at the 0.05 reserve. Setup is the flow's own timer after the
clock tree at SS, and the edges are those over capacity after the hook's
second global route.

1 Repair target
===============

In run 062a the repair after the tree worked on the clock gates' SE pins
(-194 ps at first). The flow leaves ``scan_en`` free, so that repair sees
the scan enable tree, and at 833 ps its functional budget of 376 ps left
the gates, which take their clock about 125 ps early, short. Neither mode
asks for that path: sign-off holds ``scan_en`` at 0 in ``func``, and shift
gives it 2 ns of 5. From run 062c the grade's flow times the free scan
enable from the clock edge (``SCAN_ENABLE_INPUT_PS``), and the repair
reached positive setup.

2 Global route
==============

The runs are listed below. Every one left edges over capacity, one track
each but for a few, in the reference channel around the rows where the
stacked SRAMs' read pin bands meet (x 42 to 61 um, y 64 to 98 um).

.. code-block:: text

   run   change against the one before                          setup after tree   edges
   062a  grade's synthesis and SDC, flow as the 1.06 GHz part       -96.7 ps          5
   062b  SLVT loaded                                                 -40.1 ps          4
   062c  scan enable timed from the edge, SLVT loaded                 +5.9 ps          3
   062d  as 062c, RVT and LVT only                                   +12.0 ps          3
   062f  062d with no M6 straps from 58.9 to 80.5 um                  -0.9 ps         13
   062g  062f's placement routed without timing weights                -              6
   062h  062g with the scan chains along the slice columns            +0.3 ps         18
   062h2 062h routed with timing weights                              +0.3 ps         26
   062x1 062h with the rotate columns over twice the read band        +2.2 ps         15
   062x3 062x1 with no M6 straps from 53.5 to 91.3 um                   -             11
   062y1 062x1 on the 1.06 GHz part's netlist                            -              9
   062y2 062h on the 1.06 GHz part's netlist                             -              6
   062y3 062d on the 1.06 GHz part's netlist                             -              9

Each change had a measured cause. An M6 strap took five of the nine M6
tracks at the SRAM edge where the overflow was, and without it those edges
had 8 or 9 tracks (062f). With the chains stitched along the slice
columns, the scan nets crossing the read registers at x 47.5 um between y
64 and 92 um fell from 198 to 99 (062h). Synthesis at 833 ps gave 121 of
half 1's 256 read bits a second select gate, against 4 at 943 ps, and 35
more read nets crossed the channel. The placer also puts 148 of the target
buffer's write registers in the reference channel beside the reference
buffer's, which load the same fill data, and their write nets cross the
die; an inclusive region for each buffer's write registers (062y4 and
062y5) more than doubled the wire length to 1.19 mm and was stopped.

No change took the count to 0, and a change that freed tracks in one place
moved the overflow to another: the placement after the grade's repair
differs from run to run, and the 1.06 GHz part's own route at this reserve
is one draw that ends at 0 (a second route of release 1.1 from the start
left 12 edges, run 045). The grade therefore goes on to detailed routing
with the global route's edges over capacity reported, and its global-route
target is listed as missed (``make grt-check``).

3 Detailed routing past the overflow
====================================

With the global route's count reported instead of stopping the flow
(``GRT_OVERFLOW_LIMIT`` in the grade's flow settings), two layouts were
routed to GDS:

.. code-block:: text

   run   settings                                     edges  DRT markers  flow setup/hold SS  hold FF
   062z1 062d (scan enable timed from the edge only)      3       0         +20.4 / +26.3 ps   +8.9 ps
   062z2 062f with 062g's routing and 062h's chains      18       0         +17.1 / +12.3 ps     -

Detailed routing closed both without a violation. Sign-off's timing and
layout groups on run 062z1 (``--only timing,layout``) passed 14 checks:
setup +18.9 ps, hold +7.8 ps, 41.7 mW, static drop within its limit, cell
area 4,437.4 um2, wire 426,540 um, 29,822 placed cells with no SLVT. The
grade keeps run 062z1's settings, the fewest changes from the 1.06 GHz
part's flow.

4 Clock balance after routing
=============================

In run 062z1 the own clock report put the mean ``clk`` latency 13.5 ps
after ``aclk``'s at SS, over the 10 ps target: repair on the routed design
made the ``clk`` tree 18 ps later, and the routed balance step could only
take delay cells out of the ``aclk`` chain. The step now also adds one
cell at the ``aclk`` port when ``aclk`` is ahead. A further cell adds 25
to 35 ps, so the step tries BUFx16f, BUFx12f, BUFx8 and BUFx4 there, keeps
the one that leaves the smallest gap, and then swaps chain cells to BUFx2,
which in this chain is about 8 ps faster than BUFx4, until ``aclk`` is no
more than the tolerance late. On run 062z1's routed design:

.. code-block:: text

   routed_clock_balance: mean latency clk 341.5 ps, aclk 328.0 ps, 6 delay cells on aclk
   routed_clock_balance: BUFx16f_ASAP7_75t_R at the port leaves clk -16.4 ps from aclk
   routed_clock_balance: BUFx12f_ASAP7_75t_R at the port leaves clk -12.0 ps from aclk
   routed_clock_balance: BUFx8_ASAP7_75t_R at the port leaves clk -18.1 ps from aclk
   routed_clock_balance: BUFx4_ASAP7_75t_R at the port leaves clk -19.9 ps from aclk
   routed_clock_balance: aclk_delay_54496 as BUFx2_ASAP7_75t_R leaves clk -3.2 ps from aclk

Swapping chain cells to BUFx8 (each 2.5 ps faster) or BUFx2 alone went the
wrong way, as the chain's cells drive light loads. The 1.06 GHz part never
takes this branch, and its rebuild gives release 1.2's DEF.
