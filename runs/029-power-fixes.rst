.. ============================================================================
.. 029-power-fixes.rst
.. Power fixes of release 1.1 and their global routes
.. ============================================================================

=================================================
Runs 029 to 042: power fixes and global routing
=================================================

The analysis of run 028 found 8.1% of the SRAM clocks and 47% of the read
register loads spent on data that no pass uses. Runs 029 to 042 took the
fixes into the layout, each built to GDS at 8 threads (``make final``) or
stopped by the global-route check, with sign-off's power check
(``make power``) on those that reached GDS.

1 Fixes and their savings
=========================

Run 029 took the first four candidates of run 028 together: per-bank SRAM
enables (an offset-0 pass leaves its second bank alone, a 16-wide row's
second write leaves out g0+3), per-bank write register gates, a clock gate
per read register texel, and the multiplier's operand ANDed with the SSD
bit. It reached GDS with no global-route overflow, passed sign-off's slack,
clocks and electrical checks (setup +30.1 ps at SS, hold +9.9 ps), and drew
39.395 mW. The squares' power did not move (0.68 to 0.66 mW), because
synthesis folds the AND into the select that follows it, so that change
was dropped.

Run 030 added the rule that an SRAM whose output holds the word a read
wants is not clocked, from a compare against per-bank address registers,
and a separate operand register for the multiplier. ``make activity`` then
counted 12,296 SRAM clocks on the workload against 15,120: the second pass
of a 16-wide row finds its first group at the output of the bank that the
first pass read it from. The special case alone, a flag from the pass
sequencer for that second pass, gives the same count, and it replaced the
compare in run 038.

2 Global routing
================

Every layout from run 030 to 039 ended global routing over capacity, at
the reference read band's east edge, over and beside the rotate column,
and the flow stopped there. The table gives the variants and the edges
over capacity after the second route from the start.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Run
     - Layout
     - Edges over
   * - 030
     - run 029 with the held-word compare and the operand register
     - 21
   * - 031
     - one eight-texel read register, spread over the band
     - 20
   * - 032
     - the same register at the even SRAMs' pins
     - 32
   * - 033
     - the bank selected within each half first
     - 35
   * - 034
     - run 033 without the operand register
     - 31
   * - 035
     - even and odd texels at their own SRAMs' pins, as two slices
     - 18
   * - 036
     - run 035 with the bank selects placed at the SRAM pins
     - 44
   * - 037
     - run 035 with the half selected first
     - 25
   * - 038
     - release 1.0's two read registers with a gate per texel, the
       held-bank flag in place of the compare
     - 13
   * - 039
     - run 038 with release 1.0's two read register gates
     - 17
   * - 040
     - run 039 with an upper-layer reserve of 0.05
     - 0
   * - 041
     - run 038 with an upper-layer reserve of 0.05
     - 9

Run 039 differs from release 1.0 only in the SRAM and write register
enables and still overflowed by 17 edges, so the read band had no margin in
release 1.0 either: every layout next to it overflowed (run 024). The
overflowing nets were the SRAM read bits of the inner SRAMs, the rotate
registers' outputs and the rotate selects, which cross the rotate column
on M4 and M6 only. The global router keeps 10% of the tracks on M3 to M7
for the detailed router, which has left no marker in the read bands in any
run, run 022's layout with 75 overflowing edges included. At a reserve of
0.05, run 040 ended global routing with none, and detailed routing with no
violation. The per-texel read gates (run 041) did not fit even then and
were left out; so were the operand register and the merged read register.

3 Hold cells
============

The repair after the tree pads hold with BUFx2 and BUFx4, because the
platform's list of barred cells keeps the delay cells out of that step.
Run 042 swaps those buffers for HB1xp67 and HB2xp67 in place on the routed
design, before the routed repair, which switch about a third of the energy
for the same delay at FF. 2,233 cells were swapped, and the hold cells'
power fell from 0.291 to 0.142 mW against run 040.

4 Results
=========

The table compares run 028 (release 1.0) and run 042, by sign-off's power
check on the workload at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run 028
     - Run 042
     - Change
   * - SRAMs (16.00 mW of it fixed)
     - 29.017
     - 26.849
     - -2.168
   * - Flip-flops
     - 5.241
     - 5.234
     - -0.007
   * - Logic, hold and repair buffers
     - 5.474
     - 4.828
     - -0.646
   * - Clock tree and gates
     - 1.762
     - 1.885
     - +0.123
   * - Total
     - 41.494
     - 38.796
     - -2.698

The SRAM clocks fell from 15,120 to 12,296 (``make activity``). The hold
cells fell from 5,886 (0.611 mW) to 2,246 (0.142 mW), and the repair
buffers from 2,126 to 1,829. Sign-off's slack, clocks and electrical checks
pass on run 042. The clock tree drew 0.11 mW more (1.648 against 1.537 mW
in its buffers), mostly in the branches below the capture and read register
gates, with 368 buffers against 444; the cause was not analysed.

5 Not checked here
==================

The SRAM figures rest on the SRAM's typical-only Liberty energy and the
specification's 2 mW, so they are estimates. The global-route margin at a
reserve of 0.05 was seen on runs 040 and 042 only; run 041 shows that a
few hundred more cells in the read band still overflow it.
