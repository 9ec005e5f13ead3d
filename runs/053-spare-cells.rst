.. ============================================================================
.. 053-spare-cells.rst
.. Spare groups for metal-only fixes, and where they go in the flow
.. ============================================================================

==============================================
Runs 053 and 054: spare groups for metal fixes
==============================================

The block carries groups of spare cells (the plan, section 8), so that a
later fix can be made in metal only. The groups were first added after
global placement, as the ECO notes of the sign-off tool suggest. That cost
the global route and the views, so they now go into the free sites of the
routed design, after the routed repair and ahead of fill.

1 Spares after global placement
===============================

In the first version the stage added the groups once the scan chains were
stitched, with the flip-flops clocked from ``clk`` so that the tree builder
took them as sinks, and detailed placement legalized them with the rest.
About 30 such layouts were built in an experiment copy at 4 threads, with
pitches of 25 to 34 um, two to four rows a group, the read bands left free
or not, and the spare flip-flops clocked or not. None reached detailed
routing without global-route overflow at the 0.05 reserve: the route from
the start that follows the first left 1 to 29 gcell edges one track over,
at the read and rotate columns and the inner SRAM faces. Release 1.1's own
database after the tree, routed a second time from the start in the same
session, leaves 12 such edges, so release 1.1's clean route was a narrow
one (runs 045 to 052 have the analysis).

The best of those layouts, at a 31 um pitch with one edge over, was taken
to sign-off with ``--only logic,timing,layout`` and passed, with setup at
SS of +26.7 ps and hold at FF of +10.0 ps. But its tree was new: the 33
spare flip-flops as sinks lengthened it by 751 um and its mean ``clk``
latency at SS by 17 ps, and the repairs added 1,490 hold cells. Its views
moved 1,138 of the 3,564 port figures by more than 5 ps against release
1.1's, up to 44.9 ps (hold of ``fill_rsp_data[482]`` at SS), where the
SoC's integration holds release 1.1's within a few ps.

2 Spares in the routed design
=============================

``flow/spare_cells.tcl`` now runs at the end of the routed repair hook. It
finds the logic regions from the SRAM boxes, the core and the port band,
cuts each into tiles of at most 28 um, aims each group at the emptiest spot
near its tile's centre, and puts each cell into the free site nearest that
aim, so that no cell moves. Inputs, the flip-flops' clocks included, go to
the group's own tie cell, and only the tie nets are routed, incrementally.
A spare flip-flop on a leaf of the tree (run 053's first build) lengthened
that leaf by 19 ps and failed hold at SS by 3.7 ps on ``cmd_valid`` into
the command counters, so the flip-flops' clocks are tied low and the ECO
that uses one wires its clock.

Run 053 added these spares to the layout with the hold-buffer keep of run
050. Its views moved 12 port figures by 5 to 29 ps, all on the fill request
outputs and three ``fill_rsp_data`` holds, which are the paths of the 16
kept buffers, so that change was reverted. Run 054 is the release
candidate, commit fa286fb at 8 threads: release 1.1's flow with the spare
stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 043)
     - Run 054
   * - Global route, edges over capacity
     - 0
     - 0 (the same route)
   * - Flow's timing at SS: ``clk`` setup, hold
     - +17.1, +15.7 ps
     - +17.1, +15.7 ps
   * - Flow's timing at FF: ``clk`` setup, hold
     - +154.3, +8.3 ps
     - +154.3, +8.3 ps
   * - Views against release 1.1's, worst change
     - 0
     - 0.5 ps (3,564 figures, none over 5 ps)
   * - Spare groups and cells
     - none
     - 38 groups, 456 spare cells and 38 tie cells
   * - Largest distance of a spare from its group's aim
     -
     - 1.51 um

``make spare-check``, in ``make route-checks``, passed on run 054:

.. code-block:: text

   PASS  groups       38 groups of 2 nand2, 2 nor2, 2 inv, 1 buf, 1 aoi22, 1 oai22, 1 xor2, 1 sdfh, 1 icg
   PASS  inputs       1064 spare inputs, 0 not on a TIELOx1_ASAP7_75t_R L net (38 tie nets)
   PASS  clocks       38 spare flip-flops, each with its clock tied low among the inputs above
   PASS  outputs      0 spare outputs drive a load
   PASS  port band    104 spare and tie cells in the port band, all members of its group
   PASS  coverage     tgt_channel    4 groups, farthest row point 24.05 um from a group at (148.7, 73.8) (pitch 28.0 um)
   PASS  count        456 spare cells, 1.63% of 28015 placed cells (1 to 2%)

The other route checks and ``make check-selftest`` passed too. The scan
shift counts 5,911 functional flip-flops on the 8 chains and names the 38
spare flip-flops separately. ``make check-selftest`` shows the spare check
failing on a resized spare, an input moved off its tie net and the middle
column's groups moved away.

3 Not checked here
==================

The spares' tie nets are routed after the routed repair, so the repair
never sees them; their loads are the tie cells' alone and sign-off's
checks of run 056 cover them. The spare check reads the DEF only.
