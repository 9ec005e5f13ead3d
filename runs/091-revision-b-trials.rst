.. ============================================================================
.. 091-revision-b-trials.rst
.. Trial ECOs of revision B on the three base layouts
.. ============================================================================

=====================================================
Run 091: trial ECOs of revision B on the base layouts
=====================================================

Run 091 took revision B's change (plan section 11) through ``make base``,
``make eco``, ``make eco-views``, ``make eco-checks`` and ``make
check-selftest`` on all three parts, in the working tree at 4 threads for
the ECO stage, three parts side by side. The base layouts were rebuilt
from commits 2177107, 02d55ce and 8357f35 and matched their release
digests. The change description went through three versions, each for a
cause found here or by the review of section 7 of the review table; the
third is the one committed (a62398f).

1 Versions of the change
========================

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Version
     - Change
     - What was seen
   * - a
     - Decode and XOR2 only, the reset taken at the synchronizer's output
       or its nearest buffered copy
     - Routed with no violation in every part, but ``hit`` (a NOR2x1 into
       five XOR2) reached 228, 243 and 293 ps of slew at SS against 320
       ps; in the grade and the compact part the reset's root net gained
       40 um of wire, and the handshake outputs that it gates moved by 14
       to 21 ps in the views
   * - b
     - A spare buffer on ``hit``, and the reset taken by a spare buffer
       placed nearest a pin of any copy, behind buffers or inverter pairs
     - Slew 115 to 158 ps; the handshake outputs moved by at most 6.4 ps,
       but new wires beside the read data registers' QN nets moved some
       ``s_axi_rdata`` figures by up to 22 ps (the QN net of ``rdata_q[13]``
       went from 3.7 to 4.9 fF)
   * - c
     - The changed nets routed at twice the layers' spacing
     - Every figure but the read address's within 6.4 ps; kept

2 Figures of version c
======================

From each part's ``eco_map.txt``, ``eco_changes.txt``, ``eco_timing_*.txt``
and ``base_port_timing.txt`` (the flow's timer, one extraction, no
derates):

.. code-block:: text

   part       spares  nets changed/rewired  longest net  slew SS  setup SS at inputs  hold FF at inputs  addr moved  others
   1.06 GHz   17      38 / 53               80.4 um      114.7    +404.2 -> +327.4    +17.8 -> +41.9     90.0 ps     3.9 ps
   grade      17      39 / 45               79.8 um      120.4    +301.3 -> +210.2    +32.1 -> +32.6     120.5 ps    4.6 ps
   compact    17      39 / 64               114.9 um     157.9    +490.0 -> +388.5    +10.8 -> +33.8     203.7 ps    6.4 ps

Each part took 6 NOR2, 4 NAND2, 5 XOR2 and 2 BUF, detailed routing left an
empty violation report, and fill placed no cell. The LEF of each variant
equals its base's byte for byte. ``make eco-checks`` passed on all three:
slices at 0 um, scan shift through the 8 chains, VT share, utilization,
clocks, read bands, reset reach, port registers, write registers and the
spare check with the change list (17 used, each driving a load with every
input on a driven net). ``make check-selftest`` passed on all three ECO
builds, with the two new bad inputs failing as intended:

.. code-block:: text

   FAIL  used  18 spares taken by .../bad_used.eco, each driving a load with every input on a driven net:
         spare_middle_0_0_inv_0 drives nothing; spare_middle_0_0_inv_0/A is tied or undriven
   FAIL ss fill_req_ready setup (clk): -38.9 to -18.9 ps

3 Sign-off on the trial builds
==============================

Sign-off's logic, timing, layout and decks groups ran on each trial build
with the synthesized netlist of revision B's RTL (``--only
logic,timing,layout,decks``, three runs side by side, about 18 minutes
each). All three ended SIGNOFF PARTIAL with 22 checks passed and none
failed, equivalence and the frozen check included:

.. code-block:: text

   part       setup SS   hold      power      wire        cell area
   1.06 GHz   +11.9 ps   +7.3 ps   38.797 mW  419,920 um  4,339.8 um2
   grade      +19.3 ps   +6.6 ps   41.704 mW  427,230 um  4,438.8 um2
   compact    +25.7 ps   +6.8 ps   39.482 mW  443,270 um  4,351.4 um2

The function group ran apart, on the RTL only (``make bench`` and
``--only coverage,mutants``): coverage 100% of lines and branches, 29 of 30
and 20 of 20 mutants caught, the one survivor the known mutant 19 in
``bms_footprint``.

4 Not checked here
==================

The trial builds were made in the working tree, not in clean clones, and
the function group's gate-level simulation was not run on them. Sign-off
runs 092 to 094 do both.
