.. ============================================================================
.. 101-deep-floorplans.rst
.. The deep-buffer part's floorplan candidates, judged at global route
.. ============================================================================

=================================================
Run 101: deep-buffer part floorplan candidates
=================================================

Each candidate was ``make grt PART=deep`` with 4 threads, through
placement, the clock tree and global routing, then ``make grt-report`` on
its database. All started from one netlist (``make synth PART=deep`` at
commit 142948b, 26,462 cells, 7,391 registers) in the frozen outline of
267.840 x 206.010 um, with the settings of ``flow/parts/deep.mk`` at
commit 142948b and the fixed global-route hook of section 2, and the
candidate's settings on the command line. Candidates E and F used scripts
that were taken out again, so their figures come from the first pass over
the candidates (section 3).

1 What was measured
===================

Overflow is the count of gcell edges over capacity at the flow's 0.05
reserve after the hook's second route (the flow's figure), and at 0.10 a
fresh route of the clock tree stage's database (``flow/grt_reserve.tcl``).
Placed setup is the worst ``clk`` slack at SS with ideal clocks
(``flow/placed_timing.tcl``). Read-band use is the cell area over the read
band's area (y 63.41 to 137.06 um) in the reference channel, the middle
column and the target channel at the clock tree stage. Every candidate
places each footprint's write registers in bit order in its own channel,
in the write bands beside the ``wd_in`` pins, so the write bands hold the
same 512 registers a channel in each. Write registers outside their
channel and the longest write net (reference and target buffer) are from
``scripts/write_registers.py`` on the clock tree stage's DEF. Wire is the
global route's length.

.. code-block:: text

   cand  change from the candidate named              overflow  setup  read band (%)    outside  longest write   wire (um)
                                                      0.05 0.10 (ps)   ref/mid/tgt      ref/tgt  net (um)
   A     released column order, pins and density        23   26  -33.3  29.6/43.8/17.5   0/0      49.3/50.8      630,045
         (0.55), write registers in their channels
   B     A, accumulators below the pin bands             30   21   +9.2  28.9/37.9/16.8   0/0      50.6/48.0      632,333
   C     B, west pins clear of the read band             28   20   +0.9  24.2/37.2/16.7   0/0      48.3/47.9      628,345
   D     C, placement density 0.40                       16   27   -5.5  25.6/35.0/17.0   0/0      70.9/48.5      648,877
   E     D, compare control over the whole middle        33   28 -275.2  not kept         -        -              -
   F     D, compare control above the read band          22   17  -51.9  not kept         -        -              -
   G     D, read column gap 1.08 um                       9    8  +11.1  26.2/35.0/16.8   0/0      49.3/48.2      645,155
   H     D, read column gap 1.62 um (kept)                0    3  -11.8  25.6/35.9/17.0   0/0      49.9/71.2      648,780

The die is 267.840 x 206.010 um (55,177.7 um\ :sup:`2`, aspect 1.3001)
for every candidate, at 49.9% starting utilization. Candidate H with 8
threads (run 102's build) gave the same figures to the last digit, wire
length included.

2 Causes and fixes
==================

Every candidate overflows first in the reference channel's read band, at
its centre (x 56 to 62 um), in horizontal gcell edges. There the read data
of both SRAM faces meets the read registers, half selects and rotate
network. The target channel, which holds the same logic, stays at 17%
use against 24 to 30%, so the difference is most likely the traffic that
crosses the reference channel on its way to the west pins.

* B: with the accumulators in the middle column's read band (A), their
  result nets cross the reference channel at the read band's height on
  their way to the result pins. Below the pin bands they leave the middle
  column's read band at 38%, and placed setup rose from -33.3 to +9.2 ps,
  though the 0.05 figure rose to 30 edges.
* C: the west pins spread over the whole edge, so command and scan nets
  crossed the read band. Held above it and the result pins below it, the
  reference read band fell to 24%.
* D: at the released density of 0.55 the placer packs the read and rotate
  logic around the read column. At 0.40 the 0.05 figure fell from 28 to
  16 edges.
* G and H: the read column holds two registers a row at the 256-word
  SRAM's taller pin pitch, against more than five in the 64-word SRAM's
  band, so the wires of its selects and rotate muxes meet in a column under
  4 um wide. A wider gap beside each register spreads them: 1.08 um gave 9
  edges and 1.62 um none, and 3 at the 0.10 reserve.

Candidates E and F held the compare control in a region of its own, to
keep its lookup logic out of the channels. Both missed setup at placement
by 52 to 275 ps and were dropped with their scripts.

H is kept: the only candidate with no overflow at 0.05 and the fewest
edges at 0.10, with placed setup 11.8 ps short at ideal clocks, which the
repairs after the tree and routing close (run 102). G has better placed
setup and was the fallback.

The hook that routes again after the repairs had a fault that this run
found. The router keeps the first route's congestion markers in the
database, and a second route without overflow writes them into its own
report, so the hook reported the first route's count (9 edges for H) for a
route that had none. The hook now drops those markers before it routes
again (``flow/global_route_report.tcl``). Section 1's figures are the
second route's own.

3 The first pass
================

The candidates were first run with the part's first netlist and outline
(267.462 x 205.740 um from the first synthesis; D onwards with the frozen
netlist and outline) and with the faulty hook, so the 0.05 figure of that
pass is the first route's count wherever the second route left none. Its
figures were A 33 and 33 edges and +28.2 ps, B 37, 29 and -107.3 ps, C 17,
33 and +11.5 ps, D to H as in section 1 but for the 0.05 figure of H (9).
The read-band use of that pass was recorded for the kept candidate only.

4 What stays open
=================

The 0.05 figure depends on small changes: candidate H with a 25-ps port
margin in the layout's constraints (run 102, second build) gave 2 edges. The kept
floorplan's congestion map is in ``101-congestion-deep.png`` (made by
``make congestion-map PART=deep`` on run 103's signed-off build). The
write-band use was not measured apart from the write registers' places.
