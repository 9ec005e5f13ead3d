.. ============================================================================
.. 061-fast-grade-measure.rst
.. Release 1.2's layout timed at the 1.20 GHz grade's clocks
.. ============================================================================

=========================================================
Run 061: release 1.2's layout at the 1.20 GHz grade
=========================================================

Release 1.2's routed layout (commit 2177107, the DEF of run 059) was timed
against the 1.20 GHz grade's constraints: sign-off's timing group with the
grade's configuration, ``signoff run signoff/baeza_bms_fast.toml --only
timing -D build=...`` pointed at a copy of that build, with its own
``--out``. The functional SDC is the one file of both grades, with
``clk`` at 833 ps and the port budgets at 544, 376 and 663 ps.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 75 s
   FAIL  slack        35 of 36 items passed, 75 s
           fail setup/func/SS: -0.079155 ns (at least 0), u_tgt_gather.rotated[64]$_SDFF_PP0_/QN
                to g_lane[8].u_lane.difference[4]$_SDFF_PP0_/D; 294 of 14077 endpoints miss, by 7 ns in all
   PASS  corners      11 of 11 items passed, 75 s

Only functional setup at SS fails. Setup at TT and FF, hold at every
corner and both modes of shift pass.

1 Failing endpoints by class
============================

The table below counts the failing endpoints of each class and gives the
worst slack of the class, failing or not, for functional setup and hold at
SS and FF. ``scripts/endpoint_slack.tcl`` wrote every endpoint's worst slack
from sign-off's netlist and SPEF of this run (the timer reads the SPEF
before the SDC, as sign-off does, since the port budgets count from the mean
clock arrival), and ``scripts/endpoint_classes.py`` sorted them by start and
end. Its count is 292 against sign-off's 294: two capture registers of
``fill_rsp_data`` lie within 0.2 ps of zero and round differently.

.. code-block:: text

   class                                 SS setup     SS hold     FF setup     FF hold
                                         fail, worst  fail, worst fail, worst  fail, worst
   aclk to clk and back                    0, +306.7   0, +86.8    0, +549.8    0, +17.1
   scan enable                             -           -           -            -
   scan data (SI pins)                     0, +498.2   0, +17.7    0, +652.6    0,  +7.6
   port paths: fill_*                     41,  -26.8   0, +42.3    0, +115.2    0,  +9.0
   port paths: cmd_*, res_*                0,  +31.5   0, +32.0    0, +205.8    0,  +9.6
   port paths: AXI4-Lite and irq           0, +566.2   0, +25.0    0, +768.2    0,  +7.3
   port paths: scan chain ends             0, +186.2   0, +33.8    0, +302.4    0,  +9.4
   reset pins and synchronizer outputs     1,  -18.0   0, +72.8    0, +388.2    0, +31.3
   clock gate enables                      6,  -67.7   0,+193.6    0, +352.4    0, +93.8
   write path into the SRAMs               0,  +56.6   0, +59.3    0, +396.9    0, +10.5
   SRAM read into the read registers       0,  +50.7   0, +81.8    0, +432.4    0, +64.9
   half select and rotate                 10,  -42.0   0,+105.4    0, +388.6    0, +39.0
   lanes                                 145,  -79.2   0,+108.1    0, +350.1    0, +43.1
   adder tree                             29,  -68.0   0, +73.7    0, +358.6    0, +21.6
   accumulator loop                       31,  -38.1   0, +73.6    0, +365.1    0, +27.6
   pass and fill sequencers               21,  -57.5   0, +48.1    0, +380.6    0, +19.6
   command queue, result, counters         8,  -33.7   0, +61.5    0, +361.4    0, +11.8
   all classes                           292           0           0            0

The scan enable is held at 0 in functional mode, so it has no timed path
there; shift mode passes. Two rows are added to the plan's classes for
endpoints that fit none of them: the reset synchronizer outputs (one gate
enable of the fill request port) and the command queue, result and
counters.

2 The worst path of each failing class
======================================

Times are in ps at SS, from the same timer. The data path runs from the
launch register's clock pin; the clock columns are the arrival at the
launch and the capture pin after the edge, with on-chip variation.

.. code-block:: text

   class           slack   launch clock  data path  capture clock  setup
   lanes           -79.2       349.9        781.1        271.4       34.5
   adder tree      -68.0       311.5        837.0        297.6       32.0
   gate enables    -67.7       310.3        656.9        145.1       60.6
   sequencers      -57.5       308.4        806.1        276.7       34.6
   rotate          -42.0       307.0        787.2        269.6       32.4
   accumulator     -38.1       324.7        776.5        269.6       21.5
   control         -33.7       334.8        759.3        267.0       21.6
   fill_req_ready  -26.8       324.0        204.1        269.8       29.5  (input at 544)

The lane path is a ripple of seven FAx1 carries, all RVT, at 57 ps each
(400 ps of the 781), behind an RVT rebuffer of the rotate register's QN
(63 ps). Its launch register sits below the rotate clock gate and two more
buffers, 78.5 ps after the lane register's capture clock, of which about
30 ps is the on-chip variation of the two branches. The adder tree and the
accumulator are likewise carry chains in RVT. The clock gate enables are
captured where the gate stands in the tree, about 125 ps ahead of the
registers, so a gate enable has that much less time than a register path.

3 Checks not run
================

Only the timing group was run. The layout is release 1.2's, so the views,
power and the own checks of the grade were not run on it.
