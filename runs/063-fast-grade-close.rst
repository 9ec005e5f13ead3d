.. ============================================================================
.. 063-fast-grade-close.rst
.. The 1.20 GHz grade closed: layout, own checks, views and ECO test
.. ============================================================================

=========================================================
Runs 063 to 072: the 1.20 GHz grade closed, release 1.3
=========================================================

Run 063 was ``make final GRADE=fast`` at commit a8fc625, 8 threads: the
grade's synthesis at 833 ps, the 1.06 GHz part's floorplan, slice placement
and flow, the free scan enable timed from the clock edge, detailed routing
past the global route's 3 edges over capacity, and the routed clock
balance with a cell added at the ``aclk`` port. Runs 064 and 065 were
``make signoff`` with ``--record`` in fresh clones with an empty ``HOME``,
for the 1.06 GHz part (commit 24d9706) and the grade (commit d1307e4);
run 068 was ``make eco-test GRADE=fast`` on run 063's build.

1 Failing endpoints at 833 ps, before and after
===============================================

Run 061 timed release 1.2's layout at the grade's clocks; run 065 signed
off the grade's own layout. Setup at SS by class, failing endpoints and
worst slack, in ps:

.. code-block:: text

   class                                  run 061 (release 1.2)   run 065 (grade)
   lanes                                     145, -79.2              0
   adder tree                                 29, -68.0              0
   clock gate enables                          6, -67.7              0
   pass and fill sequencers                   21, -57.5              0
   half select and rotate                     10, -42.0              0
   accumulator loop                           31, -38.1              0
   command queue, result, counters             8, -33.7              0
   port paths (fill_*)                        41, -26.8              0
   reset synchronizer outputs                  1, -18.0              0
   all                                       294 (sign-off)          0

Hold at SS and FF, and setup at TT and FF, passed before and after. The
worst setup at SS in run 065 is +19.3 ps.

2 Run 063: layout and own checks
================================

.. code-block:: text

   global_route_report: 3 gcell edges over capacity, at most 40 allowed to go on
   routed_clock_balance: BUFx12f_ASAP7_75t_R at the port leaves clk -12.0 ps from aclk
   routed_clock_balance: aclk_delay_54496 as BUFx2_ASAP7_75t_R leaves clk -3.2 ps from aclk
   slow   clk     5848    315.8    341.6    363.1    47.3  PASS
   slow   mean latency clk minus aclk: -3.3 ps  PASS
   fast   mean latency clk minus aclk: -2.0 ps  PASS
   cells 29838  RVT 24029  LVT 5809  SLVT 0  SRAM-Vt 0
   PASS  utilization            53.5% with taps, 53.2% of cells and macros
   PASS  count        456 spare cells, 1.53% of 29838 placed cells (1 to 2%)

Detailed routing ended with 0 markers. Every own route check passed: the
slice registers at 0 um from their sites in bit order, the 560 port
registers within 17.8 um of the south edge, scan shift on all 8 chains,
reset reach, the spare groups, utilization and the clock report. ``make
grt-check`` fails with 3 edges, the listed miss. ``make check-selftest
GRADE=fast`` passed after commit d1307e4 took the comparison with release
1.1's port table out of the grade's self-test (run 065's first attempt
stopped there).

``make views GRADE=fast`` wrote and read back the grade's views: 931 LEF
pins on their edges and layers, every port figure within its budget at SS
and FF (worst margin 28.8 ps, ``fill_rsp_data[24]`` setup at SS), and the
clock insertion delays given in the integration notes, section 11.

3 Runs 064 and 065: sign-off
============================

Run 064 (the 1.06 GHz part, commit 24d9706) rebuilt release 1.2's final
DEF byte for byte, as the release digest with its wiring confirmed, and
passed with the figures of release 1.2, in 21 min 50 s beside another
run:

.. code-block:: text

   layout_digest: PASS .../6_final.def is the layout of signoff/frozen/baeza_bms_1.2.digest
     (cells, places, pins and wiring), 99446 cells
   grt-check: PASS no gcell edge over capacity
   PASS: 3564 port figures, tolerance 5.0 ps
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 065 (the grade) needed three attempts. The first stopped in the own
self-test, which compared the grade's views with release 1.1's port table
(fixed in commit d1307e4). The second rebuilt run 063's DEF (the grade's
release digest passed) and failed only sign-off's crossings check: the
grade's configuration had its ``related_clocks`` line below its ``[vars]``
table, where TOML made it a variable, so ``clk`` and ``aclk`` were taken as
unrelated (fixed in commit 6a18734). The third, at commit 6a18734, passed
in 17 min 2 s:

.. code-block:: text

   layout_digest: PASS .../6_final.def is the layout of signoff/frozen/baeza_bms_fast_1.3.digest
     (cells, places, pins and wiring), 102553 cells
   grt-check: FAIL gcell edges over capacity: 3
   figures: ... synth_cells=22550 cell_area_um2=4438.8 wire_length_um=4.2655e+05 power_mw=41.704
            period_ns=0.833 setup_slack_ns=0.019306 hold_slack_ns=0.006644 ...
   SIGNOFF PASS baeza_bms_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both ran with ``--record``: ``runs/signoff.csv`` now holds the grade's
figures beside the 1.06 GHz part's, which did not move. The grade's
figures at SS, TT and FF: setup +19.3, +96.8, +134.2 ps; hold +26.6,
+18.3, +6.6 ps; shift setup +529.7 ps at SS; port skew 25.8 ps; power
41.70 mW; static drop 0.99% (VDD) and 1.06% (VSS).

4 Run 068: the ECO test on the grade
====================================

``make eco-test GRADE=fast`` patched a copy of the project with the test
case, ran its own test on both RTLs, synthesized the patched RTL at 833
ps, checked run 063's final DEF against the grade's release digest, wired
three spares of the group ``spare_west_2_0`` (12.3 um from the ready
register), rerouted 7 nets, wrote the views and ran sign-off's logic,
timing, layout and decks groups on the variant, in 16 min 18 s at 4
threads beside two sign-off runs:

.. code-block:: text

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
            setup_slack_func_SS_ns=0.020319 hold_slack_func_FF_ns=0.007947 power_mw=41.705
   PASS  frozen       4 of 4 items passed, 168 s
   SIGNOFF PARTIAL baeza_bms_fast-eco (not signed off): 22 passed; not applicable: antenna;
     not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

As on the 1.06 GHz part, the function group was not run (the locked bench
judges the released function) and the own route checks were not run on
the variant.

5 Runs 069 to 072: release 1.3
==============================

Commit 02d55ce adds to 6a18734 only the records, the documents and the
picture target. Run 069 was ``make signoff`` of the 1.06 GHz part in a
clean clone of 02d55ce with an empty ``HOME``: it rebuilt release 1.2's
DEF again (release digest with wiring) and passed, record included, in 19
min 17 s beside another run. Run 070 applied sign-off's release bars to
run 065's build of the grade at commit 02d55ce, and run 072 to run 069's
build. ``.ci/run`` passed in a third clean clone of 02d55ce (run 071), in
12 min 4 s beside the other runs.

.. code-block:: text

   run 069  SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run 070  SIGNOFF PASS baeza_bms_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   run 072  SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults
