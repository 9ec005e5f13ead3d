.. ============================================================================
.. 011-frozen-signoff.rst
.. Sign-off of the frozen RTL and outline
.. ============================================================================

=============================================
Run 011: sign-off of the frozen RTL and outline
=============================================

The RTL was frozen at commit cd08955 and the outline of run 010 was written
into the flow settings (die 208.170 x 160.110 um, core 203.850 x 155.790 um
at a 2.16 um margin). The block was rebuilt from an empty build folder with
``make final views``, the own checks ran (``route-checks``,
``check-selftest``, ``reset-x``, ``model``), and the whole sign-off ran with
``--record``, which wrote ``runs/signoff.csv``. The layout equals that of
run 010, figure for figure.

The verdict lines of the report follow.

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  crossings    3 of 3 items passed, 126 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  slack        45 of 45 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 404 s
   PASS  power        4 of 4 items passed, 465 s
   PASS  routing      5 of 5 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 738 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  exceptions   3 of 3 items passed, 938 s
   PASS  constrained  19 of 19 items passed, 938 s
   PASS  clocks       16 of 16 items passed, 938 s
   PASS  sdc          21 of 21 items passed, 940 s
   PASS  drc          3 of 3 items passed, 960 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS baeza_bms: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +15.7 / +93.3 / +131.1 ps
   * - Hold slack, func, SS / TT / FF
     - +20.8 / +11.7 / +4.9 ps
   * - Setup slack, shift, SS
     - +587.4 ps
   * - Clock skew, latency, port skew, clock slew
     - 56.7 ps, 312.9 ps, 37.3 ps, 27.3 ps
   * - Power at the workload (SRAMs)
     - 41.4 mW (28.9 mW)
   * - Static IR drop
     - 1.07% (6.7 mV)
   * - Placed cells, cell area, utilization
     - 28,826, 4,424 um2, 53.4%
   * - Router markers, DRC markers
     - 0, 0 (54,423 markers of rules that stock blocks also break are not
       judged)
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 90%, 90%

The own checks passed: 1,856 slice registers at 0 um from their sites with
no bit-order break, eight scan chains shifted through, 0% SLVT, 53.4%
utilization before fill, and every own check failed on its broken input.

What stays open is listed in the README: 92 tracks of global-route overflow
that detailed routing clears, a hold margin of 4.9 ps at FF, and the SRAM
timing and power, which rest on the typical-only SRAM model and are
estimates.

Excerpts of the own reports of this run follow. The slice report
(``make slice-report`` on the final DEF):

.. code-block:: none

   registers          1856
   max displacement   0.000 um (-)
   over 2.0 um          0
   bit order breaks   0
   PASS

The clock report at each corner (``make clock-report``, latencies in ps):

.. code-block:: none

   corner clock  sinks      min     mean      max    skew  verdict
   slow   clk     5794    299.5    320.4    357.6    58.1  PASS
   slow   aclk      63    331.2    334.2    337.8     6.7  PASS
   slow   mean latency clk minus aclk: -13.8 ps  PASS
   fast   clk     5794    152.6    167.2    178.1    25.5  PASS
   fast   aclk      63    170.4    173.2    174.7     4.3  PASS
   fast   mean latency clk minus aclk: -6.0 ps  PASS

The SRAM clock pins arrive 40 to 84 ps ahead of the flip-flop mean at SS,
on purpose, so that the SRAM outputs leave early for the read registers.
The scan chains (``scan_chains.rpt``):

.. code-block:: none

   chain domain   length  invert
   0     clk         828      no
   1     clk         828      no
   2     clk         828      no
   3     clk         827     yes
   4     clk         827     yes
   5     clk         827     yes
   6     clk         827     yes
   7     aclk         61     yes

Run 012 repeated this from a clean clone of commit f4408ee with an empty
``HOME``, by ``make signoff`` alone (18 minutes on this machine). It gave
SIGNOFF PASS with 29 checks passed, ``record`` among them, so every
recorded figure was reproduced.
