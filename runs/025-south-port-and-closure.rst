.. ============================================================================
.. 025-south-port-and-closure.rst
.. Fill port at the south edge, full scan and the routed clock trees
.. ============================================================================

=========================================================
Run 025: fill port at the south edge and a clean route
=========================================================

Run 025 is ``make signoff`` in the working build at commit 78aa9ff, the
first layout with all of this round's changes. It passed every sign-off
check but the record, whose figures moved (cell area +3.9%, wire length
+11.5%) and which lacked the new locked goal on the outline; the figures
were then written with ``--record``.

1 Texel cache port
==================

In run 022 the fill request registers sat about 120 um north of their pins
and closed only with their clock gate delayed to the mean latency. The
fence of run 014 made setup 40 to 58 ps worse because ``fill_req_ready``
reached ``request_load`` and from there every request register, the
descriptor registers and the ``FILL_COUNT`` counter, about 90 registers
with the request engine's logic behind them. Fencing the capture registers
pushed that logic away from the pins, and fencing the request registers
pulled their engine into the band.

The cause was fixed in the RTL (``bms_fill_request_port``). The request
registers now stand in a port stage with a skid register, the engine sees a
registered ready, and ``FILL_COUNT`` counts from a registered handshake,
one edge after it. The port check (``make port-registers``) finds the
registers behind the fill ports by the functional-mode timing graph, and
``port_band.tcl`` finds the same set by connectivity and holds it in a band
17.8 um deep along the south edge. The table compares the two layouts.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 022
     - Run 025
   * - Registers behind the fill ports
     - 607
     - 560
   * - Largest distance from the south core edge
     - 139.9 um
     - 17.8 um
   * - Registers beyond 20 um
     - 335
     - 0
   * - Worst setup at SS (sign-off)
     - +14.4 ps, on ``fill_req_ready``
     - +27.4 ps, inside the lanes
   * - ``fill_req_ready`` setup margin of the SS view (``views-check``)
     - +4.6 ps
     - +21.8 ps

The capture registers now sit at their pins, with no wire to give hold.
With the zero minimum input delay of the fill port, each needs about 35 ps
of hold buffering at FF, and the layout holds about 1,700 more hold buffers
than run 022 in the south band. The placed cell count rose from 28,736 to
31,719.

2 Scan and global routing
=========================

The four reset synchronizer flip-flops are now scan flip-flops on the
chains of their domains (chains 0 and 4 for ``rst_n``, chain 7 for
``aresetn``), and the shift simulation passes through all eight chains
(834, 834, 834, 834, 834, 833, 833 and 63 stages). Global routing ends with
no gcell edge over capacity (run 024).

3 Clock trees
=============

The first layout of this round (trial m of run 024) failed sign-off's port
skew by 1.0 ps: 12 result registers stood 48.2 ps after the mean at SS,
against 47.15 ps, because the delay cell that brings their gate up to the
mean adds about 40 ps at a step. The project's own clock report failed too,
with 92 ps of skew among the ``clk`` flip-flops (the tree builder had left
half of the tree behind a ``BUFx4`` at its second level, spending skew on
data paths) and ``aclk`` 41 ps after ``clk``. Bounding the skew in the tree
builder moved the hold buffers and brought global-route overflow back
(trial n), so the trees are evened out on the routed design instead: the
layout tool's clock-tree repair with a 40 ps bound, judged by skew, and
``routed_clock_balance.tcl``, which took two of the six ``aclk`` delay cells
out (35.1 ps each). The repair's own measure, which counts the SRAM clock
pins that are advanced on purpose, ended at 125 ps against its bound (138
ps before); among the flip-flops alone the skew came to 59.0 ps. The table
gives the clock reports.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure at SS
     - Trial m
     - Run 025
     - Limit
   * - ``clk`` skew among flip-flops (own report)
     - 92.0 ps
     - 59.0 ps
     - 60 ps
   * - ``clk`` minus ``aclk`` mean latency (own report)
     - -41.0 ps
     - +10.4 ps
     - 30 ps apart
   * - Port skew, ``clk`` (sign-off)
     - 48.2 ps
     - 38.0 ps
     - 47.15 ps

4 Sign-off figures
==================

Sign-off's figures of run 025 are listed below; the own checks passed
(slice report, scan shift, VT share, utilization, clock report, read-band
use, reset reach, port registers, view read-back, check-selftest, four-state
reset check, model).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 025
   * - Setup, func, SS / TT / FF
     - +27.4 / +115.0 / +153.4 ps
   * - Hold, func, SS / TT / FF
     - +18.1 / +12.3 / +8.1 ps
   * - Setup, shift, SS (worst, ``rst_n`` to ``cmd_ready``)
     - +542.1 ps
   * - Port skew, ``clk``, SS / FF
     - 38.0 / 26.6 ps
   * - Power at the workload, SS
     - 41.49 mW (estimate)
   * - Static IR drop, VDD / VSS
     - 0.92% / 0.99% (estimate)
   * - Cells (sign-off's count, buffers and ties aside)
     - 22,380
   * - Cell area, utilization after routing
     - 4,590.8 um\ :sup:`2`, 54.0%
   * - DRC, router markers, LVS
     - 0, 0, pass
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100% lines and branches

The worst hold is on ``fill_req_ready`` into the request port stage at FF
(+8.1 ps), where the stage's registers stand at their pins.

5 What stays open
=================

* The global route's margin is thin: neighbouring layouts overflow by 11 to
  38 edges (run 024, trial n).
* The own clock report's ``clk`` skew of 59.0 ps at SS is 1 ps under its
  limit.
* The views left 19 drivers without parasitics in the SPEF: 17 inverters
  that the repairs had left without a load, and the unused carry outputs of
  two full adders. Commit e75e30a takes such inverters and buffers out of
  the routed design (``routed_cleanup.tcl``); run 026 leaves the two
  carry outputs.
