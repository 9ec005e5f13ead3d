.. ============================================================================
.. 043-clean-signoff.rst
.. Clean sign-off and release bars of release 1.1
.. ============================================================================

==================================================
Runs 043 and 044: clean sign-off of release 1.1
==================================================

Run 043 is ``make signoff`` in a fresh clone of commit b552e79, with an
empty ``HOME`` and only the system's ``PATH``, at 8 threads. It rebuilt the
block from the RTL to GDS and the hand-off views in 15 min 4 s, with the
own checks and the whole sign-off, which ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 042's, whose figures ``runs/signoff.csv`` holds, and
the views' port timing read back by ``make views-check`` is the same line
for line. The own checks passed: the slice report (1,856 registers, 0.000
um, no bit-order break), the scan shift simulation through all eight
chains, the VT share, utilization, the clock report at SS and FF, read-band
use, the reset reach check, the port register check (560 registers, 17.82
um at most), the view read-back at SS and FF, check-selftest, the
four-state reset check and the model's test. The CI command
(``.ci/run``), which now runs the gating proofs and checker too, passed in
another fresh clone of the same commit with an empty ``HOME`` in 5 min
32 s.

Run 044 is ``signoff run signoff/baeza_bms.toml --release`` on the build of
run 043, which applies sign-off's release bars with nothing open. It
passed in 9 min 19 s, with every check at the same figures as run 043::

   SIGNOFF PASS baeza_bms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. Commit b552e79 is release 1.1.

1 Figures
=========

Sign-off's figures of run 043 are listed below, against release 1.0's run
026.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 026 (1.0)
     - Run 043 (1.1)
   * - Power at the workload, SS
     - 41.49 mW
     - 38.80 mW (estimate)
   * - Setup, func, SS / TT / FF
     - +27.4 / +115.0 / +153.4 ps
     - +11.9 / +105.3 / +154.4 ps
   * - Hold, func, SS / TT / FF
     - +18.1 / +12.3 / +8.1 ps
     - +17.7 / +11.5 / +7.3 ps
   * - Setup, shift, SS (worst, ``rst_n`` to ``res_valid``)
     - +542.1 ps
     - +530.4 ps
   * - Clock skew and port skew, ``clk``, SS
     - 55.9 ps and 38.0 ps
     - 54.4 ps and 31.1 ps
   * - Static IR drop, VDD / VSS
     - 0.92% / 0.99%
     - 0.89% / 0.98% (estimate)
   * - Cells, synthesized and placed
     - 22,433 and 31,702
     - 22,283 and 27,521
   * - Cell area, utilization
     - 4,590.0 um\ :sup:`2`, 54.0%
     - 4,276.7 um\ :sup:`2`, 53.0%
   * - Wire length, vias
     - 427,601 um; 367,682
     - 419,080 um; 337,331
   * - Global-route overflow, DRC, router markers, LVS
     - 0, 0, 0, pass
     - 0, 0, 0, pass
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100%
     - 29 of 30 and 20 of 20; 100%
   * - Latency and intervals (bench)
     - 19 cycles; 8.00, 32.00, 32.00
     - 19 cycles; 8.00, 32.00, 32.00

The setup slack at SS fell by 15.5 ps. Its path is the same in both runs,
``fill_req_ready`` into the fill request port stage, whose logic the power
changes do not touch, so the loss comes from the new layout's placement and
tree; it was not analysed further. The smallest hold slack, at FF, is on ``s_axi_wdata`` into the
surface registers.

2 Not checked here
==================

The SRAM figures rest on its typical-only model. The survivor of the
mutant draw is release 1.0's, the lost reset of the target buffer's
read-valid flag, with the same reasoning.
