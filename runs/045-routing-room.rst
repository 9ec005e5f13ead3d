.. ============================================================================
.. 045-routing-room.rst
.. Global routing at the planned 0.10 reserve
.. ============================================================================

============================================
Runs 045 to 052: global routing at 0.10
============================================

Release 1.1 routes globally without overflow only with the reserve on M3
to M7 at 0.05. The plan's reserve is 0.10, at which release 1.0 routed
cleanly. Runs 045 to 049 are global routes of experiment copies at 8
threads (``make grt`` with ``ROUTING_RESERVE_UPPER=0.10``), each judged by
the first route and by the second route from the start that the
global-route hook makes when the first ends over capacity.

1 Where it overflows
====================

Run 045 is release 1.1 at 0.10. Its first route ends with 29 gcell edges
over capacity and its second with 17, each by one track. Fourteen of the 17
lie in the reference channel and three in the target channel. The router
names the tightest area in every run at the west face of the reference
half-1 SRAM, the inner face of the channel:

.. code-block:: text

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (60.4, 65.0) (62.7, 67.3) um: 121% of what detailed routing can fill

The picture (``045-congestion-010.png``, made by ``scripts/congestion_map.py``
from the run's guides and its CTS-stage DEF) shows horizontal use on the
left and vertical on the right. Both channels are full in both directions
over the read band, and the marked edges sit at the west part of the read
registers and at the inner face.

The nets that cross vertical cuts through the reference channel between y
= 55 and 95 um were counted from the guides (horizontal layers). At the
rotate column (x = 55.3 um) 1,214 nets cross it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Nets across the rotate column
     - Count
   * - SRAM read bits of half 1, on their way to the read registers
     - 343
   * - Rotate register outputs, on their way to the lanes
     - 249
   * - Rotate network, final and inner stages placed east of the column
     - about 400
   * - Other (write data, scan, clock)
     - about 220

West of the read registers the channel holds most of the result stage
(``bms_result``, 292 registers and their output buffers), whose nets run
from the accumulators in the middle column to the ``res_*`` pins on the
west edge straight through the read band.

The inner face limits every change. The SRAM has an ``rd_out`` or
``wd_in`` pin on every M4 track (0.048 um) over 49 um of its 94-um height.
At 0.10 a 0.57-um gcell row offers 10.7 M4 tracks at the face for 11.9
pins, so the pins lean on M6 there, which also carries every net that
crosses the SRAM to the middle column.

2 Attempts
==========

Each attempt removes one group of crossings found above. None reached the
baseline.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14 12

   * - Run
     - Change
     - First route
     - Second route
     - Tightest at
   * - 045
     - Release 1.1 at 0.10
     - 29
     - 17
     - (60.4, 65.0)
   * - 046
     - Result registers held in a region between the port band and the
       reference SRAMs (x 2.16 to 60.48 um, y 19.98 to 27.00 um), so that
       their nets leave the read band
     - 17
     - 30
     - (60.4, 71.8)
   * - 047
     - Rotate column against the inner face, so that the rotate network
       stays west of it and only read bits and rotate outputs cross it
     - 18
     - 33
     - (60.4, 77.5)
   * - 048
     - Run 047 with the rotate registers in the rows between the read and
       write pin bands (6.75 um each side), so that their outputs cross
       the face where no pin is
     - 22
     - 25
     - (60.4, 104.9)
   * - 049
     - Runs 046 and 048 together
     - 24
     - 32
     - (60.4, 71.8)
   * - 052
     - Write registers of each bank placed in bit order beside their
       ``wd_in`` pins in their own channel, as the read registers are
     - 17
     - 22
     - (60.4, 71.8)

In run 046 the overflow moved from the read registers to the rotate column
and the face. In runs 047 and 048 the
tightest area followed the rotate outputs to their new rows at the face.
Run 052 came from a further count over the whole SRAM height: in run
045, 343 of the 835 nets across the middle of the reference inner SRAM are
``wd_in`` nets, because the placer had pulled 298 of the 1,024 write
registers into the other footprint's channel or the middle column, toward
their capture registers. With the write registers beside their pins no
``wd_in`` net crosses it, but the capture data to both footprints and
their buffers do instead (805 other nets), and the overflow stays at the
face. Holding the write registers by a region over each channel instead
(run 052's first try) pushed the other channel logic out and doubled the
placed wire length (654,199 against 350,727 um), and its global route
failed with 8,519 edges over.

The first and second routes of one placement differ by up to 15 edges, so
single figures within that spread say little. No attempt gained beyond it.

3 Result
========

The reserve stays at 0.05, and global routing at 0.10 stays open, with 17
edges over by one track (run 045) as the best figure. What limits it is the
crossing capacity of the inner SRAM faces, where pin escapes and the
traffic to the middle column share M6. At 0.05 the release layout routes
globally with no overflow, and detailed routing leaves no marker.

4 Further experiments
=====================

Two more changes were built in experiment copies after run 052, each at
three placement densities (0.545, 0.55, 0.555) to see past the spread of a
single layout. Neither reached 0, so neither was taken.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Change
     - At 0.10, first/second route
     - At 0.05 with spares after placement
   * - 052a
     - The M6 power straps moved out of the SRAM pin bands, in VDD and VSS
       pairs at a 32.4 um pitch (the face gcells lose about 6 tracks to
       each strap)
     - 12/11, 9/9, 3/5
     - 6/4, 6/11, 3/4
   * - 052b
     - Run 052a with each read register's half select placed beside it
       (the half-1 read bits crossed the read registers twice, to a half
       select by the other face and back)
     - 1/2, 9/11, 5/5
     - 6/6, 7/11, 2/7

With the straps moved, the overflow left the inner faces for the rotate
column and the east end of the read registers, where the 512 half-1 read
bits of a channel cross the rotate column on M4 at one pin per track.
Both changes alter the floorplan and the routes, and with them the views
that the SoC holds.

Two larger changes were reasoned about and not run. Read registers taken
by bank (even and odd) in place of first and second group would halve the
fan-out of each SRAM read bit in the channel, but every rotate output would
then also select by the group order, a larger rotate network and an
architecture change. Rotate registers in the middle column would move the
crossing ahead of the register without removing it.
