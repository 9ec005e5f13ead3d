.. ============================================================================
.. 056-clean-signoff.rst
.. Clean sign-off of the release 1.2 candidate
.. ============================================================================

==============================================
Runs 056 and 057: clean sign-off of the spares
==============================================

Run 056 was ``make signoff`` in a fresh clone of commit fa286fb, with an
empty ``HOME`` and only the system ``PATH``, at 8 threads. It rebuilt the
block to GDS and views, ran the route checks, ``make check-selftest``, the
four-state reset check and the model, and then the whole sign-off, in 16
min 18 s:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 123 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... cell_area_um2=4339.8 wire_length_um=4.1934e+05 power_mw=38.797 period_ns=0.943
            setup_slack_ns=0.011876 hold_slack_ns=0.007289 ...
   SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its final DEF equals run 054's byte for byte, so the flow repeats at 8
threads, and its digest is the one that ``make eco`` checks
(``signoff/frozen/baeza_bms_1.2.digest``). Run 057 ran sign-off again on
that build with ``--record``, to write its figures into
``runs/signoff.csv``; the spares moved the cell area by 1.5%.

The table gives sign-off's figures against release 1.1's run 043.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 043 (1.1)
     - Run 056
   * - Setup, func, SS / TT / FF
     - +11.9 / +105.3 / +154.4 ps
     - +11.9 / +105.3 / +154.4 ps
   * - Hold, func, SS / TT / FF
     - +17.7 / +11.5 / +7.3 ps
     - +17.7 / +11.5 / +7.3 ps
   * - Setup, shift, SS / TT / FF
     - +530.4 / +665.4 / +740.0 ps
     - +530.4 / +665.3 / +740.0 ps
   * - Port skew, ``clk`` at SS; clock skew
     - 31.1 ps; 54.4 ps
     - 31.1 ps; 54.4 ps
   * - Power at the workload, SS (estimate)
     - 38.796 mW
     - 38.797 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 0.89% / 0.98%
     - 0.89% / 0.98%
   * - Placed cells; cell area; utilization
     - 27,521; 4,276.7 um\ :sup:`2`; 53.0%
     - 28,015; 4,339.8 um\ :sup:`2`; 53.2%
   * - Wire length
     - 419,080 um
     - 419,335 um
   * - Global-route overflow, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Mutants; coverage
     - 29 of 30 and 20 of 20; 100%
     - 29 of 30 and 20 of 20; 100%

The own checks gave release 1.1's figures, and the spare check passed:
``clk`` skew of 59.0 ps at SS against the report's 60 ps, 560 port
registers within 17.82 um of the south edge, 5,911 functional flip-flops on
the 8 chains with the 38 spare flip-flops named apart, and the views'
3,564 port figures within 0.5 ps of release 1.1's.

Not checked here: the SRAM figures rest on its typical-only model. The
survivor of the mutant draw is release 1.0's, the lost reset of the target
buffer's read-valid flag, with the same reasoning.
