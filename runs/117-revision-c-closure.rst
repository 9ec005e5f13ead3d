.. ============================================================================
.. 117-revision-c-closure.rst
.. Revision C of the released parts taken to GDS and checked
.. ============================================================================

=============================================
Run 117: revision C closure builds
=============================================

Each build ran ``make final views route-checks`` into a folder of its own
(``FLOW_BUILD``), 4 threads, on the tree of commit 316941c or its working
state before it, with the settings named. The timing is the flow's final
report after the repair on the routed design.

.. code-block:: text

   build  part      settings                                  setup SS  hold FF  0.05 edges  clk skew SS  clk-aclk SS  own checks
   117a   1.06 GHz  candidate B, hold buffers kept at SRAMs     +22.2     +8.0        9        63.4 ps      -6.2 ps     clk skew FAIL
   117b   grade     the same                                    +14.9     +4.1       18        68.7 ps     -15.8 ps     clk skew FAIL
   117c   1.06 GHz  117a, port gates nearest the mean,          +20.8     +8.2       11        34.5 ps      -2.9 ps     all PASS
                    fine aclk trim (commit 316941c)
   117d   grade     the same                                    +21.7     +7.9       14        49.4 ps      -3.4 ps     all PASS
   117e   compact   its released settings, released pins        +20.5     +8.3       10        40.4 ps      -3.9 ps     all PASS
   117f   all three 117c to 117e, tie-high cells moved beside    +11.5 (grade), +6.4 hold FF (grade); 17, 13 and 35 edges
                    their gates after global placement

1 Skew of the port registers
============================

In 117a the flip-flops of ``clk`` spread from 301.9 to 365.3 ps at SS. The
late ones were the result port's registers (``u_result.out_sum_q`` and
its hold stage, 290 flip-flops at 350 to 365 ps), behind the two result
gates, each of which took one whole delay cell before it and then stood 35
ps past the mean latency of 340 ps that it aimed at. The compact part
meets the same case by keeping a gate's latency nearest the mean, and by
trimming a late ``aclk`` with faster chain cells, so both became the
released parts' settings: the skew fell to 34.5 ps and the gap between
the clocks' means from -6.2 to -2.9 ps. The own clock check allowed 30 ps
between the means where the target is 10 ps; it now holds 10 ps.

2 The draw
==========

Build 117f placed each metal revision tie-high cell beside its gate after
global placement, since the placer leaves an unloaded cell anywhere (22 to
51 um away in the trial layout of the metal change). The change moved 8
cells, yet the grade ended 10.2 ps worse in setup and 1.5 ps worse in hold
at FF, and the edges at 0.05 changed from 11, 14 and 10 to 17, 13 and 35:
the repairs after placement answer any small change with a different
draw, and the edge counts of one floorplan spread over that range. The
move was taken out again, so a metal change of a bit routes one net of up
to about 50 um; 117c to 117e are the layouts that the release builds.

3 Sign-off of 117e, and the frozen pins
=======================================

The whole sign-off of the compact build 117e (``signoff run
signoff/baeza_bms_compact.toml -D build=...``, beside other runs) gave
SIGNOFF PASS, 30 checks: setup +29.8 ps at SS, hold +4.3 ps, workload
power 39.617 mW against 40.0, frozen pins, pin order and outline equal to
release 1.4's DEF. The same ``frozen`` check on a copy of its DEF with
``fill_req_ready`` moved 0.144 um east failed:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 139 s
           fail pins: 1 changes: fill_req_ready (was M5 96.384 0.0 96.408 0.084, is M5 96.528 0.0 96.552 0.084)

The LEF comparison passed on 117c to 117e (933 pins, size and obstructions
equal to the released LEFs), and failed on a copy with the same pin moved
(``make views-selftest``, part of ``make check-selftest``).

4 Left open
===========

Every build leaves 9 to 18 gcell edges over at the 0.05 reserve (run 116
gives the cause); detailed routing ended with 0 violations in each. The
grade's 117d meets the aims of revision B (+19.3 ps, +6.6 ps); the compact
part's setup of the flow (+20.5 ps) and its sign-off hold (+4.3 ps) are
under revision B's +25.7 and +6.8 ps, and its power 0.14 mW over revision
B's 39.48 mW.
