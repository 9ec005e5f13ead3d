.. ============================================================================
.. 024-read-band-overflow.rst
.. Global-route overflow at the read bands: causes and fixes
.. ============================================================================

==============================================
Run 024: global-route overflow at the read bands
==============================================

Run 022 ended global routing with 75 tracks of overflow on as many gcell
edges, one track each, and detailed routing was started on it. The edges
lay in the two read bands, at the slice columns of the read and rotate
registers and at the inner SRAM faces. Run 024 is a series of layouts taken
to global routing only (``make grt``, 4 to 8 threads), each from the
floorplan on, to find why those edges were one track short. The pictures
below come from ``make congestion-map``, which draws the track use of the
global route's guides against the tracks less the reserves, with the
overflowing edges marked.

1 Causes
========

Four causes were found, each with a report line or a count behind it.

* The read registers stood in a solid block, 5.6 scan flip-flops to a row
  of 0.27 um across 7.4 um. Their select cells (``AO32x1``, one per
  register) found no room in it: in trial d, 362 of 480 sat outside the
  block, a median 4.6 um west of their register. Every SRAM read net from
  the east face therefore crossed the block to its select, and the
  select's output crossed back. Of the horizontal wire in the reference
  read band of trial f, 44% were SRAM read nets and 12% select outputs
  into the registers.
* An ``SDFHx1`` holds its ``SE``, ``D`` and ``SI`` pins and four obstruction
  bars on M2, which leave one or two of the row's seven M2 tracks free
  across the cell. Over a column of them the global router still counted
  M2 as room for wires across, and the overflow sat on M2 (46 of the 59
  edges of run 022's first route, 142 of 166 in trial d's).
* The stock repair after global routing resizes every cell for setup and
  then buffers the hold ends that the resizing makes (1,482 hold buffers in
  trial i). Its incremental reroute left 19 edges over where the first
  route had left none.
* Everything that leaves a channel for the middle column crosses an inner
  SRAM, where only M6 is free for horizontal wires, eight tracks to a gcell
  and one to three under an M6 supply strap. The rotate column's outputs
  leave at their own rows, so a rotate column no taller than the read band
  crowds those rows.

2 Fixes
=======

The following changes stand in the flow now.

* ``slice_place.tcl`` leaves 0.54 um beside each read and rotate register
  (``SLICE_READ_GAP``, ``SLICE_ROTATE_GAP``) and puts the register's select
  cell there, held through global placement and free afterwards
  (``post_global_place.tcl``).
* ``global_route_layers.tcl`` takes M2 out of the global router's count over
  every slice column (``ROUTING_RESERVE_SLICE`` = 1.0), so wires across the
  columns are planned on M4 and M6, where the detailed router put them.
* The rotate column is 1.5 times as tall as the read band
  (``SLICE_ROTATE_SPAN``), so its outputs cross the inner SRAM over more
  rows. Taller columns reach the write bands, whose pins fill M4 as the read
  pins do.
* The stock repair after global routing is left out
  (``SKIP_INCREMENTAL_REPAIR``); timing is repaired after the tree and on
  the routed design. ``global_route_report.tcl`` stops the flow if global
  routing ends with any edge over capacity, after one more route from the
  start.

3 Trials
========

The table gives the edges over capacity at the end of the global-route step
of each trial, with the change that it made. Trials d on carry the RTL with
the fill request port stage and the south port band of run 025.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Trial
     - Change
     - Overflowing edges
   * - 022
     - layout of run 022
     - 75
   * - a
     - reset synchronizers on the chains, nothing else
     - 90
   * - b
     - 0.54 um beside each read register
     - 68
   * - c
     - and beside each rotate register
     - 25
   * - d
     - c with the fill port stage and the south port band
     - 146
   * - e
     - d with the select cells beside their registers
     - 49
   * - f
     - M2 out of the count over the slice columns, no select cells
     - 53
   * - g
     - f with the select cells, rotate column as tall as the band
     - 204
   * - h
     - g with the rotate column 2.5 times as tall
     - 11
   * - i
     - g with the rotate column 1.5 times as tall: first route, then after the
       stock repair
     - 0, then 19
   * - j
     - i with ten more incremental reroutes
     - 8
   * - k
     - i with a second route from the start
     - 4
   * - l
     - i with hold repaired on a trial global route before the tree step ends
     - 14, then 4
   * - m
     - i without the stock repair after global routing
     - 0
   * - n
     - m with one more change: the tree's skew bounded to 40 ps, delay cells
       of half the drive, a reserve of 0.05 on M3 to M7, or the rotate column
       1.75, 2.0 or 2.5 times as tall (eight layouts)
     - 11 to 40

Trial m is the layout of run 025. Its neighbours (trial n) show that the
margin is thin: a change to the tree or to the delay cells moves about a
thousand hold buffers and 11 to 40 edges go over again, most at the inner
SRAM faces and the read column's edges. Three further ideas were tried and
dropped: centring the read and rotate columns in the channel together (324
to 538 edges, with the select cells then crowding the read column's M2),
stepping the inner SRAM columns by sites to put their pin faces on gcell
edges (49 edges), and taking the reserve off M5 to M7 over the SRAMs (536
edges).

.. image:: 024-congestion-022.png
   :alt: Track use of run 022's global route, horizontal left, vertical right

*Run 022: horizontal (left) and vertical (right) track use of the global
route, SRAMs outlined, overflowing edges marked. Made by make
congestion-map from the guides of run 022's layout.*

.. image:: 024-congestion-025.png
   :alt: Track use of run 025's global route, horizontal left, vertical right

*Run 025: the same picture of trial m, which run 025 built.*
