.. ============================================================================
.. 028-power-analysis.rst
.. Where the workload power of release 1.0 goes
.. ============================================================================

==========================================
Run 028: workload power of release 1.0
==========================================

Release 1.0 draws 41.49 mW on the workload at SS, and the specification's
new goal is 40.0 mW. Run 028 rebuilt commit 9b4378f (release 1.0's RTL and
flow, with the new lock) to GDS at 8 threads (``make final``) and ran
sign-off's power check alone (``make power``, its own output folder). The
figure equals run 026's to the microwatt::

   PASS  power        4 of 4 items passed, 204 s
   figures: power_mw=41.494

Three tools gave the figures below. Sign-off's power check gave the total,
the classes and each instance's power, from the workload run of the bench
on the final netlist with SS parasitics. ``scripts/power_breakdown.py``
shared that per-instance power out to the units: registers and clock gates
carry their unit in their name, and a logic cell is charged to the
registers and SRAM pins that it feeds. The simulator counted what the SRAM
edges and register loads carry (``make activity``), with a monitor bound
in beside the unchanged bench, in the same workload run (3,813 cycles).

1 Power by class
================

Sign-off's classes are given below. The SRAMs' fixed 2 mW each is part of
the specification and stays.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - mW
     - Share
   * - SRAM, fixed 2 mW each
     - 16.00
     - 38.6%
   * - SRAM, clock energy of 2.69 pJ a cycle
     - 11.32
     - 27.3%
   * - SRAM, read data wires and leakage
     - 1.70
     - 4.1%
   * - Flip-flops (5,899 SDFHx1)
     - 5.24
     - 12.6%
   * - Logic, hold and repair buffers
     - 5.47
     - 13.2%
   * - Clock tree and clock gates
     - 1.76
     - 4.2%
   * - Total
     - 41.49
     -

2 Power by unit
===============

The table shares the same power out to the units. Logic is what feeds the
unit's registers and SRAM pins.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - SRAM
     - Flops
     - Gates
     - Logic
     - Clock
     - Total
   * - Target buffer
     - 8.02
     - 1.21
     - 0.04
     - 1.07
     -
     - 10.33
   * - Reference buffer
     - 5.00
     - 0.78
     - 0.03
     - 0.46
     -
     - 6.27
   * - Lanes (difference, square)
     -
     - 0.96
     - 0.11
     - 1.08
     -
     - 2.14
   * - Gathers (both)
     -
     - 0.85
     -
     - 0.90
     -
     - 1.76
   * - Fill capture
     -
     - 0.66
     -
     - 0.20
     -
     - 0.86
   * - Adder trees and accumulators
     -
     - 0.40
     - 0.02
     - 0.32
     -
     - 0.75
   * - Control, queue, result, counters, AXI
     -
     - 0.38
     - 0.03
     - 0.10
     -
     - 0.52
   * - Clock tree
     -
     -
     -
     -
     - 1.54
     - 1.54
   * - Hold buffers (5,886)
     -
     -
     -
     - 0.61
     -
     - 0.61
   * - Repair buffers (2,126)
     -
     -
     -
     - 0.73
     -
     - 0.73

3 Activity behind it
====================

The SRAM clock gates follow the chip enables, and a half's two banks are
always enabled together. The pipeline reads in 2,752 of the 3,813 cycles
(72.2%), and each read clocks both banks of a reference half and of a
target half. The workload counts below are from ``make activity``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Count
     - Workload
   * - SRAM clock cycles (reads 11,008, writes 4,112)
     - 15,120
   * - Writes of a 16-wide row's second pair, whose odd-numbered group
       (g0+3) no pass ever reads
     - 736 (704 target)
   * - Passes with the target at offset 0, which read nothing from the
       second bank
     - 488 (reference: 0)
   * - Read-register texels loaded that the rotate does not select: first
       group texels below the offset, second group texels at or above it
     - 15,016 of 44,032 first, 24,000 of 38,528 second
   * - Square loads in SAD passes, where the product is not used
     - 1,680 of 2,752
   * - Capture register loads, against returns taken
     - 3,391 against 2,056

The wasted SRAM cycles are 1,224 of 15,120 (8.1%). The read registers load
39,016 of 82,560 texels (47%) that the rotate drops. Each of them is a
32-bit load behind an open gate. The fill capture is clocked whenever
``fill_rsp_ready`` is high, in 89% of the cycles, because a gate enable
from the ``fill_rsp_valid`` port did not meet its budget (run 010).

The logic figures show two more kinds of waste. The capture bus reaches
the write registers of both footprints, and the wires and buffers to the
reference's write registers (0.26 mW) switch with every return, although
that buffer is written in 88 of the 2,056. The 32 multipliers (0.68 mW
with their select) switch in SAD passes too.

Of the 5,886 hold buffers, 1,718 sit on the 513 fill capture inputs
(0.32 mW): the port's minimum input delay is 0 against the mean clock
arrival, and the data switches with every return.

4 Candidate fixes
=================

Each saving is estimated from the counts above with the per-edge energies
of this run: 2.69 pJ an SRAM cycle and about 1.3 fJ a flip-flop load.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Fix
     - Estimate
     - Cost
   * - Per-bank SRAM enables: a 16-wide row's second write leaves out
       the bank of group g0+3, with its write register
     - 0.55 to 0.70 mW
     - a group parity bit per fill descriptor
   * - Per-bank SRAM enables: a pass at offset 0 reads only its first
       group's bank
     - 0.37 mW
     - an offset flag from the pass sequencer
   * - A clock gate per texel of each read register, opened only for
       the texels that the rotate selects
     - 0.40 to 0.50 mW
     - 28 more clock gates, a texel mask from the pass sequencer
   * - The multiplier's operand held at zero in SAD passes
     - 0.30 to 0.40 mW
     - one gate level on the difference to square path
   * - The capture bus gated to the footprint that the return is for
     - about 0.2 mW
     - a gate level on the capture to write register path
   * - The capture gate closed while no return is outstanding
     - up to 0.19 mW
     - a count of outstanding returns
   * - Hold buffering at the capture inputs by delay cells in place of
       buffers
     - up to 0.3 mW
     - layout only

The first four are taken together into the next run. They change the
footprint buffer's read and write scheme, so the plan and the review are
updated with them.

5 Not checked here
==================

Glitches are not counted, because sign-off's activity comes from a run
without cell delays. The SRAM has no power model beyond its Liberty clock
energy and the specification's 2 mW, so every SRAM figure is an estimate.
The unit split shares a cell that feeds several units equally.
