.. ============================================================================
.. 102-deep-closure.rst
.. The deep-buffer part closed: port timing of its views and the port trim
.. ============================================================================

=========================================================
Run 102: deep-buffer part to GDS, and its port budgets
=========================================================

Four builds of floorplan H (run 101) went to GDS with ``make final views
PART=deep`` and 8 threads, each followed by the own checks and sign-off's
checks named below, run alone (``signoff run ... --only``).

.. code-block:: text

   build  commit            change                                   flow SS setup  FF hold  views' worst input margin (ps)
   102a   142948b           floorplan H as run 101                   +8.0           +2.6     fill return -13.5, command -3.6
   102b   142948b + margin  25 ps on the port budgets in the layout  -21.5 (with    +9.0     fill request -9.4, fill return -7.5
                            flow only                                 the margin)
   102c   628160e, 10 ps    hold cells off the input ports' paths,   +14.8          +2.6     fill return -3.9, command +26.1
                            with 10 ps of hold kept
   102d   628160e           the same with 6 ps of hold kept          +13.8          +2.6     fill return +4.2, fill request +6.9,
                                                                                             command +26.0

1 Build 102a
============

The first build passed sign-off's ``slack`` and ``electrical`` checks
(setup +6.0 ps at SS, hold +6.9 ps at FF; the hold buffers kept at the SRAM
pins hold every write net's slew under 0.32 ns), ``power`` (40.32 mW on
the workload, against 42.0) and ``ir`` (0.73% of the supply). Its detailed
route ended with 0 violations, and every own route check passed: ``clk``
skew 57.1 ps at SS and 43.0 ps at FF, mean ``clk`` minus ``aclk`` -8.5 ps
at SS and +8.8 ps at FF, full scan in 8 chains, 0 write registers outside
their channel, spares 1.94% of the placed cells.

Its views failed the own port check. The views count each input from the
clock pin's balanced insertion delay (375.5 ps at SS), which lies about 13
ps above the mean flip-flop latency that the SDC's budgets count from, and
two groups ran short:

.. code-block:: text

   fill return   inp  setup   clk |  -66.4   313.5   300.0   -13.5 | fill_rsp_data[499]
   command       inp  setup   clk |  100.6   493.6   490.0    -3.6 | cmd_data[65]

The path from ``fill_rsp_data[499]`` to its capture register held five
hold cells, 205 ps at SS, and kept 33.4 ps of hold at FF. The capture
registers' clock branch runs along the south edge on long wires, whose
delay falls less from SS to FF than that of cells, so these registers are
on the mean latency at SS (360.8 against 363.0 ps) but 44 ps late at FF
(212.9 against 168.8 ps). The hold repair delays their inputs for FF with
cells that take about 2.5 times as long at SS. The command path into the
early compares ends in two such cells in the same way.

The hook's global-route figure of this build was 9 edges. Its log shows
the second route ending with none; the 9 were the first route's markers,
which the hook then read from the second route's report (run 101, section
2).

2 Builds 102b to 102d
=====================

Build 102b timed the core clock's ports 25 ps tighter in the layout flow
alone. The repairs could not close the fill request port's logic path
against it (469 ends short of the margin), the placement changed, and the
views were worse; the global route left 2 edges. It was dropped.

Builds 102c and 102d take hold cells off the input ports' paths on the
routed database, as a scripted stage after the routed repair
(``flow/routed_port_trim.tcl``): a cell goes where its path has less than
45 ps of setup and every path through it keeps the given hold margin at FF
without it. At a 10-ps margin, 349 cells came off and one fill return port
was still 3.9 ps short; at 6 ps, 493 came off in two passes, and every port
fits its budget. The check's worst margins of 102d:

.. code-block:: text

   fill request  inp  setup   clk |  -89.8   293.1   300.0     6.9 | fill_req_ready
   fill return   inp  setup   clk |  -87.0   295.8   300.0     4.2 | fill_rsp_valid
   command       inp  setup   clk |   70.9   464.0   490.0    26.0 | cmd_data[65]

Build 102d passed sign-off's ``slack`` (setup +25.5 ps at SS, hold +6.9 ps
at FF), ``electrical``, ``routing``, ``drc`` and ``lvs`` checks, ``make
route-checks``, ``make grt-check`` (no gcell edge over capacity) and ``make
check-selftest`` after the two self-test fixes of commit 4824637. It placed
38,544 cells, with 756 spare cells (1.96%).

3 The released setting
======================

``make equiv-revision-b`` at commit 4824637 proved the netlist of this
tree's released setting equal to revision B's RTL from the release 1.5
commit, and the same proof against release 1.4's RTL, which has no ``ID``
register, failed as it must (64 s for both, 4 threads).

4 What was not run here
=======================

The whole sign-off of build 102d was not run here; the release run (run
103) did it on the same commit's scripts. The port trim relies on the
hold margin of the flow's own extraction, 6 ps; sign-off's hold at FF
(+6.9 ps) is set by other paths.
