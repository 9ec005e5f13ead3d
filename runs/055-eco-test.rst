.. ============================================================================
.. 055-eco-test.rst
.. The metal-only ECO test case, from the release build to sign-off
.. ============================================================================

============================================
Runs 055 and 058: metal-only ECO test case
============================================

Run 055 is ``make eco-test FLOW_THREADS=4`` on the build of run 054
(commit fa286fb), the release candidate with spare groups. The case in
``tests/cases/eco`` holds ``cmd_ready`` low one edge longer after a core
reset, so that the first command is accepted at R4 instead of R3. It adds
the register ``released_q`` to the command queue and gates ``ready_q`` with
it. The target copy of the project gets the RTL patch, and the release
build's routed database and DEF are copied into it.

1 Change
========

The change list takes three spares near ``ready_q`` and wires them. The
stage's report lists each edit:

.. code-block:: text

   spare  released   sdfh   spare_west_3_1_sdfh_0   SDFHx1_ASAP7_75t_R   82.27   148.63  13.18 um
   spare  either     nor2   spare_west_3_1_nor2_0   NOR2x1_ASAP7_75t_R   82.30   147.82  12.34 um
   spare  ready      inv    spare_west_3_1_inv_1    INVx1_ASAP7_75t_R    82.86   148.37  12.31 um
   pin    released/CLK (spare_west_3_1_sdfh_0/CLK) from spare_west_3_1_low to clknet_leaf_61_clk
   pin    released/D (spare_west_3_1_sdfh_0/D) from spare_west_3_1_low to net3652
   nets   7 with changed pins, their wires taken out: _05777_ clknet_leaf_61_clk eco_spare_west_3_1_inv_1_Y
          eco_spare_west_3_1_nor2_0_Y eco_spare_west_3_1_sdfh_0_QN net3652 spare_west_3_1_low
   route  violation report .../eco/reports/eco_drc.rpt, empty
   fill   0 cells placed

The spare flip-flop's clock moves from its tie net to the leaf of the tree
that clocks ``ready_q``, its D input to the copy of the synchronized core
reset nearest it, and the three functional loads of ``ready_q`` to the new
inverter. Seven nets were routed again: the three new ones, ``ready_q``'s
output, the clock leaf, the reset copy and the group's tie net.

Run 058 repeated the case at commit 1fc70db, where the stage sources the
flow's routing layer script before it routes and checks the start against
the release layout's digest. It chose the same spares, made the same edits
and rerouted the same 7 nets, with the same verdicts and figures below. Its
views lie within 2.3 ps of release 1.1's table.

2 Verdicts
==========

The case's own test failed on the release RTL (``ECO CASE FAIL: 4``, the
first command at R3 after both resets) and passed on the patched RTL
(``ECO CASE PASS``). The variant's views passed their read-back, and its
port timing lies within 0.6 ps of release 1.1's table. Sign-off ran the
logic, timing, layout and decks groups on the variant:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 183 s
   PASS  drc          3 of 3 items passed, 510 s
   figures: ... cell_area_um2=4339.8 ... power_mw=38.798 ... setup_slack_ns=0.011876 hold_slack_ns=0.007289
   SIGNOFF PARTIAL baeza_bms-eco (not signed off): 22 passed; not applicable: antenna; not run: lock,
   design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check against the release DEF found 0 changes to the base
layers, the pins, their order and the outline, with cells added 0, removed
0, resized 0 and moved 0, and 7 nets rerouted. The equivalence check proved
the variant equal to the synthesized netlist of the patched RTL. Every
other check that ran passed: size, structure, crossings, placement, macros,
grid, routing, power, ir, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions.

3 Not run on the variant
========================

The function group (bench, coverage, mutants, gate simulation) was not run,
because the locked bench judges release 1.1's function, and on the patched
RTL its reset runs expect the first command at R3. The project group (lock,
rebuilt, levels, goals, faults, record) was not run: the goals need the
bench's figures, and the record holds the release's. The project's own
route checks were not run on the variant. ``released_q`` stands on no scan
chain, so the variant has 5,911 of its 5,912 functional flip-flops on
chains.

4 Time
======

The table gives the wall time of each step of run 055, at 4 threads,
while run 056 used 8 more. Run 058 took 15 min 6 s in all, with two
sign-off runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - Copy, patch, the case's test on both RTLs
     - 4 s
   * - Synthesis of the patched RTL
     - 15 s
   * - ECO stage
     - 11 s
   * - Final report with SPEF at each corner, GDS
     - 17 s
   * - Views and their read-back
     - 1 min 21 s
   * - Sign-off: logic, timing, layout and decks
     - 9 min 1 s
   * - Total
     - 11 min 8 s
