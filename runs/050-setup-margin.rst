.. ============================================================================
.. 050-setup-margin.rst
.. Setup margin of the fill request port stage
.. ============================================================================

==============================================
Runs 050 and 051: setup of the request port
==============================================

Release 1.1 signed off with +11.9 ps of setup at SS, against release 1.0's
+27.4 ps, on ``fill_req_ready`` into the fill request port stage. Run 051
rebuilt release 1.0 from its commit at 8 threads; its sign-off slack check
gives exactly run 026's figures (+27.4 ps setup at SS, +8.1 ps hold at FF),
so the two layouts can be compared path by path.

1 What moved
============

Release 1.0's worst setup path is not the port path but a lane's square
into the adder tree (``g_lane[1].u_lane.square[0]`` to
``g_channel[1].u_tree.low_partial[16]``). The figures below are from the
timer on each final netlist and SPEF with ``constraints/func.sdc``, one
corner a session. They read 4 ps above sign-off's for release 1.1, whose
reference register differs by 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``fill_req_ready`` into ``surface_q[4]``, SS
     - Release 1.0 (run 051)
     - Release 1.1
   * - Setup slack, worst over the port's paths
     - +39.6 ps
     - +16.1 ps
   * - Data path, pin to D
     - 209.8 ps
     - 204.0 ps
   * - Request port registers, mean late arrival against all registers
     - +7.0 ps
     - -1.0 ps
   * - ``surface_q[4]`` clock, against the mean
     - +29.8 ps
     - -0.6 ps
   * - Hold slack at FF, worst over the port's paths
     - +2.0 ps
     - +0.9 ps

The path's logic and placement hardly changed: the input buffer stands at
the same place (95.5, 20.0 um), the stage's clock gate within 1 um, and the
data path is 6 ps faster. What changed is the clock of the stage. The
flow's tree step brings each gate of port registers to the mean latency
with BUFx4 delay cells of about 38 ps. In release 1.0 its estimate put the
stage's gate at about 330 ps against a target of 347.8 ps, so it took one
cell and landed at 368.2 ps. In release 1.1 the estimate put it at 337.2 ps
against 331.2 ps, so it took none, and after routing the stage is clocked
at the mean. The 23.5 ps that the port path lost are that delay cell, less
the faster data path.

The hold-cell swap of release 1.1 added 2.5 ps on this path, where a
BUFx2 hold buffer became an HB1xp67 (45.1 against 42.6 ps at SS).

2 Fix
=====

The same stage launches the ``fill_req_*`` outputs. Clocking it later, as
release 1.0 did, would lengthen their clock-to-output in the views by the
same 20 to 38 ps. The SoC's integration holds release 1.1's views, whose
port timing must stay within a few ps (``make views-compare``), so the
stage's clock stays where release 1.1 put it. Hold at FF, at +0.9 ps on the
same path, leaves the data path no room to be faster at SS either.

Run 050 tried a smaller change: the swap of hold buffers for delay cells
kept the buffer where the setup slack through it was less than the routed
margin plus 30 ps. On the release layout that kept 16 of 2,233 hold
buffers, and the port path's slack rose from +16.1 to +20.4 ps on the same
timer (the flow's own report at SS read +21.4 ps for ``clk`` against +17.1
ps). Run 053 then showed that the change moves 12 port figures of the views
by up to 29 ps, on the paths of the kept buffers, so it was reverted.

The loss stays open: the port path keeps 23.5 ps less setup than in
release 1.0, because its clocking and its data path are fixed by the views
and by hold at FF. Its margin of +11.9 ps at SS is positive and accepted.
