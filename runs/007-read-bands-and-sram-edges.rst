.. ============================================================================
.. 007-read-bands-and-sram-edges.rst
.. Routing runs 004 to 008: read bands and SRAM edges
.. ============================================================================

=================================================
Runs 004 to 008: read bands and SRAM edges
=================================================

1 Global routing
================

With the stock capacity reserve of 0.25 on M2 to M7 (run 004), global
routing ended with 2,815 tracks of overflow on 2,643 gcell edges, about two
thirds of it on the horizontal layers. The overflow lay in the two channels' read bands (x 40 to 60 um
and 140 to 165 um, y 60 to 90 um), where the 1,024 SRAM read bits of each
footprint leave the pin faces on M4 and cross the read and rotate columns.
The table gives the use of each layer and its overflowing gcell edges.

=====  =========  ==============
Layer  Use        Overflow edges
=====  =========  ==============
M2     12.8%      421
M3     20.6%      325
M4     24.8%      619
M5     11.8%      222
M6     35.0%      923
M7     17.1%      305
=====  =========  ==============

The tightest area lay at x 58.1 um, y 84.4 um, beside the pin face of
reference half 1, at 113% of what detailed routing can fill.

Every overflowing edge still had free tracks, so the reserve, not the track
count, was exceeded. ``global_route_layers.tcl`` now keeps 0.18 on M2 (pin
access in the rows) and 0.10 on M3 to M7, and the layers are set before
global routing. A residue of about 90 tracks on as many edges, one track
each against the reduced reserve, stayed at the edges of the fixed slice
columns, and 100 rounds ended where 30 did. Detailed routing was started on it
and closed with no marker, so the residue was taken as the reserve's and
not the tracks'. This is a departure from starting detailed routing at no
overflow, and it is listed as such.

2 Router markers at the SRAMs
=============================

The earlier run of this layout had about 1,400 markers where the M1 and M2
rails met the target half 1 SRAMs at x 114.1 um, a face without pins and
without halo. ``tapcell.tcl`` now cuts back every row at an inner SRAM face,
by 1.0 um at a pin face and 0.54 um at the others. Three routing runs
followed, each from the floorplan on.

=====  =======  ==============================================================
Run    Markers  Cause and fix
=====  =======  ==============================================================
006    19       Rails of the rows just below each column's lower SRAM meet
                the macro corner at y 27.0 um (M1, M2), and the M4 supply
                bars of the stacked SRAMs stand 0.024 um apart, under the
                0.072 um of wide metal. Rows touching the top or bottom edge
                are now cut back too, and the upper SRAM stands 0.072 um
                above the lower one (``SRAM_STACK_GAP``).
007    33       The rows whose rail lies 0.018 um above the upper SRAM's
                top (y 120.69 um) were not cut. Rows within one row height
                of the top or bottom edge are now cut back.
008    0        Detailed routing closed in 6 rounds, 34 s on 8 threads.
=====  =======  ==============================================================

3 Figures of the routed run
===========================

===================================  ==========
Figure                               Run 008
===================================  ==========
Global-route overflow (tracks)       92
Router markers                       0
Wire length                          391,176 um
Vias                                 333,728
Setup WNS clk at SS (global routes)  -46.6 ps
Hold WNS at FF (global routes)       +8.6 ps
Utilization before fill              53.8%
===================================  ==========
