.. ============================================================================
.. 073-compact-floorplans.rst
.. The compact part's floorplan candidates, judged at global route
.. ============================================================================

=============================================
Runs 073 and 074: compact floorplan candidates
=============================================

Each run 073 candidate was ``make grt PART=compact`` on the 1.06 GHz
part's netlist, 4 threads, through placement, the clock tree and global
routing, with the candidate's settings on the command line, then ``make
grt-report`` on its database. The runs started at commit bc73753 with the
scripts of commits 126f481 to 4c0918f; the settings that a candidate left
out stood at their released values. The five runs 074 took a candidate to
GDS with ``make final``. Every outline keeps the release's pins, clocks and
SDC, and every candidate places each footprint's write registers in its
own channel (none outside, by ``make write-registers``).

1 What was measured
===================

Overflow is the count of gcell edges over capacity at the 0.05 reserve,
after the flow's first route and after the global-route hook, which routes
once more from the start when the first route overflows (the flow's
figure). The 0.10 column is a fresh route of the clock tree stage's
database at that reserve (``flow/grt_reserve.tcl``). Placed setup is the
worst ``clk`` slack at SS with ideal clocks, the scan netlist, clock gates,
derates and uncertainty (``flow/placed_timing.tcl``); ``aclk`` had at least
438 ps in every candidate. Read-band use is the cell area over the read
band's area in the reference channel, the middle column and the target
channel at the clock tree stage. Wire is the global route's length.

.. code-block:: text

   run   die (um)           aspect  change from the run named               overflow      0.10  setup  read band (%)   wire (um)
                                                                           first / flow         (ps)   ref/mid/tgt
   073a  208.170 x 127.980  1.627   release columns and width, lower          17 / 51       13   26.2  69.9/63.1/66.0  551,594
   073b  212.490 x 125.010  1.700   widest outline, same column shares        66 / 101      64   16.1  68.9/60.9/65.3  531,717
   073c  200.340 x 132.840  1.508   least column widths, deeper bands        139 / 75      218   26.2  72.3/62.2/71.0  541,497
   073d  208.170 x 127.980  1.627   073a, M6 pairs out of the pin bands        9 / 10       15   23.4  69.8/62.8/66.6  518,354
   073e  as 073d                    073d, result stage in the south band      31 / 31       47   18.8  66.5/62.7/67.8  551,023
   073f  as 073d                    073d, rotate column 2.0 x the read band   18 / 24       21   -0.4  67.2/62.5/64.6  522,974
   073g  as 073d                    073d, inner faces on the gcell grid       38 / 50       40  -12.6  69.3/63.2/65.2  533,332
   073h  187.596 x 142.020  1.321   half-1 columns back to back, lanes north  40 / 31       12 -202.1  66.0/  - /68.3  565,417
   073i  as 073d                    073d, placement density 0.50               7 / 9        12   29.3  69.0/58.4/67.0  542,844
   073j  as 073d                    073d, channels 26.4 um, middle 18.0 um     4 / 4         6    2.2  68.8/63.7/64.5  522,661
   073k  as 073d                    073j, result stage in the middle column  235 / 201     187 -159.3  65.2/26.6/70.0  707,579
   073l  as 073d                    073d, result stage in the middle column  681 / 561    1591 -252.5  69.4/22.2/71.5  772,930
   073m  212.490 x 125.010  1.700   073b, channels 28.4 um, middle 18.3 um    29 / 58       35  -13.2  69.2/64.1/62.7  532,610
   073n  as 073d                    073j, south band share 0.65                5 / 10        7   24.2  70.6/66.0/67.7  546,177
   073o  as 073d                    073j with the clock changes, accumula-     1 / 16        2   15.7  66.8/57.5/65.4  541,545
                                    tors below the pin bands
   073p  as 073d                    073o, rotate column 1.75 x                12 / 14        7  -27.4  65.0/54.3/63.7  519,616
   073q  as 073d                    073o, rotate column 1.6 x                  5 / 8         8    1.6  65.2/55.3/65.0  517,434
   073r  as 073d                    073o, lanes' difference registers in      16 / 18       16  -46.8  67.7/49.0/66.9  529,316
                                    the pin-free heights
   073s  as 073d                    073j, lanes' difference registers in      21 / 5         0  -10.9  69.3/55.8/65.6  521,874
                                    the pin-free heights
   073t  as 073d                    073o at densities 0.545, 0.55, 0.555     16/1/19 / 2/16/24     see section 3

The full runs took these candidates to GDS (flow timer, SS setup,
hold at SS and FF, the global route's flow figure):

.. code-block:: text

   run   candidate                               setup   hold SS  hold FF  overflow  markers  own checks
   074a  073d                                     +9.0    +25.4     +8.1      10        0     utilization over 65% (the released ceiling)
   074b  073j                                    +20.5    +19.4     +8.2       4        0     clk skew 70.8 ps at SS, clk-aclk +13.9 ps
   074c  073j with the clock changes             +17.8    +24.5     +8.2      24        0     all passed but read in section 2
   074d  073o                                    +15.5    +27.0     +7.8      16        0     all passed: clk skew 41.5 ps, clk-aclk -1.4 ps
   074e  073o with the released power grid       +20.6    +24.2     +8.2      23        0     all passed: clk skew 57.1 ps, clk-aclk -6.7 ps
         (kept)

2 Causes and fixes
==================

The three outlines of 073a to 073c keep the released arrangement and trade
channel width against band height. The lower outline of the released width
(073a) was best, so the outline stays at 208.170 x 127.980 um, 26,641.6
um\ :sup:`2`. Every candidate overflows first at the reference channel's
read band and the reference half-1 SRAMs' inner face, where the pins'
escapes and the nets across the SRAM share M6 (plan section 10.2). Each
later candidate takes one cause found in the previous one's congestion
report and nets:

* 073d: the M6 straps in the pin bands left one to three tracks in their
  gcell rows at the face (capacities 1, 2, 3 in 073a's report). Pairs only
  in the gaps between pin bands took the first route from 17 to 9 edges.
  Kept until run 074d's sign-off (run 075) measured its drop: 2.43% (VDD)
  and 2.48% (VSS) of the 3%, against 1.14% and 1.02% with the released
  grid on the same floorplan (run 074e, sign-off's ``ir`` and ``power``
  checks alone, run 081). The SoC's grid would have been left about 0.5%,
  so the released grid came back and the part takes the global route's
  23 edges instead of 16.
* 073j: the channels' read bands are the fullest places (70% against the
  middle column's 63%), so the middle column went to its least width and
  the channels took the rest, 4 edges. Kept.
* 073o: the reference side overflowed and the target side did not. The
  difference is the result stage, in the reference channel, whose 128
  sums leave the accumulators at the read band's centre and cross the
  reference half-1 SRAM in the same rows as the rotate outputs. With the
  accumulators below the pin bands the first route ended with 1 edge and
  the placed setup rose from +2.2 to +15.7 ps. Kept.
* 074b failed the own clock target: one delay cell (about 40 ps) before
  each port register's clock gate, whose branch was a few ps ahead of the
  mean, put 820 registers 40 to 47 ps late and the skew at 70.8 ps, and
  one aclk delay cell taken out after routing left aclk 13.9 ps ahead. The
  gates now keep the latency nearest the mean, and a late aclk is trimmed
  by faster chain cells (8 ps each). Kept in 074c and 074d.

Rejected, each for its measured result: the result stage held in the
south band (073e, new vertical overflow at the channel bottoms) or in the
middle column (073k, 073l, which pushed the lanes out), a taller rotate
column (073f, 073p, 073q, the overflow moved into the write bands' rows),
the inner faces put on the gcell grid (073g), a lower placement density
(073i), the wider outline with wider channels (073m), a deeper south band
for the fill data (073n), and the lanes' difference registers in the
pin-free heights (073r, 073s). The back-to-back arrangement (073h), which
takes every net off the inner SRAMs, left the lanes 50 to 90 um from the
rotate registers and missed setup by 202 ps at placement. The rejected
options were taken out of the scripts again.

3 What stays open
=================

No candidate reached 0 edges at 0.05 in the flow's figure. The first and
second routes of one placement differ by up to 15 edges, and three
placement densities of the kept candidate (073t) gave 16, 1 and 19 edges
after the first route and 2, 16 and 24 after the hook's second. The kept
floorplan is therefore judged by its spread, not by one figure, and every
candidate's overflow lies one track over, at the reference channel's read
band and the inner face. Detailed routing of all five runs 074 ended with
0 markers. The compact part's flow goes on past the global route's edges
(``GRT_OVERFLOW_LIMIT`` in its settings) and ``make grt-check`` reports
them as a missed own target, as for the 1.20 GHz grade.

The congestion map of the kept floorplan, from the signed-off build of run
082 (the floorplan of 074e) after the hook's second route (23 edges: 22
horizontal and 1 vertical), is ``073-congestion-compact.png`` (horizontal
use left, vertical right, edges over marked; made by
``scripts/congestion_map.py`` from the run's guides and clock tree stage
DEF). The layout picture of the signed-off part is in the README.
