.. ============================================================================
.. 147-revision-d-candidates.rst
.. Revision D's response enable and its layouts over draws
.. ============================================================================

=============================================================
Run 147: revision D's response enable, and its layout draws
=============================================================

Revision D masks ``s_axi_rvalid`` and ``s_axi_bvalid`` from the fall of
``aresetn`` (interface specification, section 8). Three forms of the
enable were built to global placement and judged by sign-off's
``crossings`` and ``structure`` checks on the placed DEF. The second was
laid out in every part from one tree (commit 3096c94's RTL and
constraints with the settings on the command line), at 4 threads, to
global routing (``make grt``) for each draw, and the draws with no edge
over at the flow's 0.05 reserve were routed on (``make final``), which
gave the settings of commit c97bdcb. The released form was laid out again
with those settings (section 4).

1 The enable
============

The first form took the enable from the pin, the synchronized reset and
the first flip-flop of the ``aclk`` synchronizer, which covers the time
from the pin's rise to E2 when a two-edge pulse is sampled one edge late.
Sign-off's synchronizer rule refused it::

   FAIL  crossings    2 of 3 items passed, 48 s
         fail reset/rst_n: aresetn to u_axi_reset.stage1_n: stage 1 of 2
         (u_axi_reset.stage1_n) must feed one flip-flop of its own clock and
         nothing else, and feeds s_axi_bvalid, s_axi_rvalid, u_axi_reset.stage2_n

The second form sampled the pin in a second two-flop synchronizer wholly
on ``clk``, whose last stage fed the enable; a change at a ``clk`` edge
between ``aclk`` edges was timed from the ``aclk`` edge before it, as a
multicycle path, with an RTL assertion that such a change finds the pin or
the synchronized reset at 0. It passed ``crossings`` and ``structure``,
and the layouts below were drawn with it (commit 3096c94). The first
release runs of commit c97bdcb then stopped in ``make views``: the
Liberty views carry the last stage's path as a ``clk`` arc, which the
views' port check timed against ``aclk`` at half a period::

   FAIL timing.log: Warning 349: func.sdc line 161, instance 'u_axi_reset.g_response.sample2_n*' not found.
   FAIL ss: AXI output clock-to-output max misses its budget by 68.9 ps at s_axi_rvalid

An SoC that times the block with its views would need the same exception.
The released form keeps the first stage on ``clk`` and moves the last onto
``aclk``, so the enable changes only at ``aclk`` edges and needs no
exception. A pin low at two ``aclk`` edges is low at the ``clk`` edge
between them, so the last stage has fallen at the second of them, before
the pin can rise. Both checks passed on it::

   PASS  structure    7 of 7 items passed, 23 s
   PASS  crossings    3 of 3 items passed, 48 s

``make reset-hold`` held the released enable against 96 legal pulses,
with each first stage also held one edge late. The enable from the pin and
the synchronized reset alone failed 30 of them, and the released form with
its first stage on ``aclk`` failed 15.

2 The second form's draws
=========================

The new netlist moved every part's route. The table gives the edges over
capacity at 0.05 after the flow's second route, for each draw of the tie
cells (``TIE_CELL_DRAW``) and of global placement (``PLACE_DRAW``, the
placer's start), with the grid's M6 cut at the SRAM faces (margin 0) or
1.5 um past them.

.. code-block:: text

   part      setting                                     draw            edges by draw                          zero
   1.06 GHz  release 1.8's (cut at the faces)            tie 0-11        20 14 19 23 17 16 13 22 20 9 16 18     none
   1.06 GHz  cut 1.5 um past the faces                   tie 0-11        14 11 15 15 10 20 11 11 21 8 9 19      none
   1.06 GHz  as above, tie 1                             placement 2-8   0 1 3 0 0 5 15                         2, 5, 6
   grade     release 1.8's (tie 8)                       tie 8           25                                     -
   grade     release 1.8's                               tie 0-5         28 21 0 24 30 0                        2, 5
   compact   release 1.8's (tie 9)                       tie 9           0                                      9
   deep      release 1.6's (M7 21.6 um, no cut)          -               5                                      -
   deep      M7 10.8 um                                  -               13                                     -
   deep      M7 10.8 um, read gap 2.16 um                -               18                                     -
   deep      M7 10.8 um, density 0.38                    -               4                                      -
   deep      M7 10.8 um, cut over reference inner        -               4 (faces), 3 (1.5 um)                  -
   deep      M7 10.8 um, cut over reference inner+outer  -               3                                      -
   deep      M7 10.8 um, cut over both inner             placement 1-6   1 3 7 2 2 0                            6

Setting ``PNR_SEED`` in the environment moved nothing: five placement
draws of the 1.06 GHz part named that way gave 11 edges each, as draw 1
did. The placer's own start option, set through the flow's
``GLOBAL_PLACEMENT_ARGS``, gave the draws above.

The edges of the 1.06 GHz part stood in one gcell column at the reference
inner SRAMs' west face (x = 60.42 to 60.99 um, y = 68.97 to 84.36 um), with
a capacity of 7 to 9 tracks each, as in release 1.8 (run 132). The route
that the repairs leave before the flow routes again had 1 to 23 edges, and
the second route more than that in 23 of 24 tie cell draws (for example 1
against 8 at draw 9), so the count at the end is a draw of two routes.
The deep part's edges stood in both buffers' channels at the read band
(x = 56.4 to 62.1 um and 210.3 um).

3 The released form's draws
===========================

The released form moved every route again: at commit c97bdcb's draws the
four parts had 7, 35, 9 and 3 edges over. It was drawn anew at its commit
(e2fd795), with the cut 1.5 um past the faces, the deep part on its new
grid, and each part's tie cell draw. The table gives the edges over at
0.05 for each placement draw (``-`` not run).

.. code-block:: text

   part      tie draw   placement draw 1-11 (own start first)                  zero     chosen
   1.06 GHz  1          6 7 9 20 11 13 7 10 17 18 17                           none     1 (6 edges)
   grade     5          35 21 27 27 20 0 22 31 42 25 -                         6        6
   compact   9          9 11 19 6 31 11 0 9 11 2 -                             7        7
   deep      -          22 - 4 1 2 3 1 1 3 5 -                                 none     8 (1 edge)

The grade's tie cell draws at the placer's own start gave 24, 0, 22, 23,
38, 35, 19, 23 and 32 for draws 0 to 8 (draw 1 had none; placement draw 6
had the better setup and hold). Every edge of the 1.06 GHz part and the
grade stood in the gcell column at the reference inner SRAMs' west face,
with free tracks. With no draw of none in the 1.06 GHz part and the deep
part, their flow settings let the chosen draw's edges through to detailed
routing (``GRT_OVERFLOW_LIMIT``), and detailed routing left no marker in
either; ``signoff/pending`` lists both misses with their counts.

4 Routed draws
==============

The table gives the flow's own figures of the routed draws (6_timing.txt,
SS and FF, in ps); sign-off's are in the release runs. The first four rows
are of the second form and were not released.

.. code-block:: text

   part      form      draw                 clk setup SS  clk hold FF  chosen
   1.06 GHz  second    placement 2          +27.9         +13.3
   1.06 GHz  second    placement 6          +28.4         +11.1
   grade     second    tie 2                +21.1         +4.5
   grade     second    tie 5                +18.0         +8.3
   1.06 GHz  released  placement 1          +21.4         +11.1        yes
   grade     released  placement 6, tie 5   +21.1         +8.2         yes
   grade     released  tie 1                +20.7         +8.1
   compact   released  placement 7          +23.4         +11.1        yes
   compact   released  placement 4          +20.7         +11.1
   deep      released  placement 4          +20.6         +3.0
   deep      released  placement 8          +22.9         +4.2         yes

In the second form the deep part's flow report also listed eight
``scan_en`` paths into the SRAM clock gates at up to -72.2 ps, which the
flow times from ``clk`` with the scan enable free; in functional mode
``scan_en`` is held at 0, and in shift the period is 5 ns. The released
draw had none.

The deep part's draws 4 and 7 missed the views' port budgets at the fill
port's inputs by 9.6 and 6.1 ps (draw 4 in its first release run), and
draw 8's views passed. Sign-off's slack on the candidates then found the
shift-mode hold from ``aresetn`` into the response enable's first stage
short in the grade (3.9 ps, in its first release run) and the deep part
(17.0 ps), which the routed swap of its delay cells mended (+7.2 and +5.9
ps on the rebuilt candidates). The release 1.9 digests of the 1.06 GHz
part, the grade and the compact part are those of the chosen candidate
builds, which the release runs rebuilt to; the deep part's is that of run
149's build, which a candidate build of the same commit matched.

5 Not done
==========

- The draws were judged by the flow's own timing report, not by sign-off's
  slack, power and drop checks, which only the release runs made.
- No setting was found that brings the line at the SRAM faces below
  capacity; the placement draw only moves where the route stands in its
  spread, and the 1.06 GHz part and the deep part go on with edges over.
- The deep part's placement draws 2 and 11, and the grade's and the
  compact part's draw 11, were not run.
- The flow keeps the second route after the repairs, which had more edges
  than the repairs' own route in most draws; keeping the better of the two
  was not tried.
