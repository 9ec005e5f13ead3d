.. ============================================================================
.. 026-clean-signoff.rst
.. Clean sign-off and release bars of commit 72dbc56
.. ============================================================================

=============================================
Runs 026 and 027: clean sign-off and release
=============================================

Run 026 is ``make signoff`` in a fresh clone of commit 72dbc56, with an
empty ``HOME`` and only the system's ``PATH``, at 8 threads. It rebuilt the
block from the RTL to GDS and the hand-off views in 13 min 25 s, with the
own checks and the whole sign-off, which ended::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: the slice report, the scan shift simulation through
all eight chains, the VT share, utilization, the clock report at SS and
FF, read-band use, the reset reach check, the port register check, the
view read-back at SS and FF, check-selftest (every own check and the view
read-back failed on its broken input), the four-state reset check and the
model's test. Global routing ended with no gcell edge over capacity. The CI
command (``.ci/run``) passed in another fresh clone of the same commit
with an empty ``HOME`` in 3 min 45 s.

Run 027 is ``signoff run signoff/baeza_bms.toml --release`` on the build of
run 026, which applies sign-off's release bars with nothing open. It
passed in 9 min 8 s, with every check at the same figures as run 026::

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. Commit 72dbc56 is release 1.0, tagged
``v1.0``.

1 Figures
=========

Sign-off's figures of run 026 are listed below. They equal run 025's but
for the 17 inverters that the routed cleanup took out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 026
   * - Setup, func, SS / TT / FF
     - +27.4 / +115.0 / +153.4 ps
   * - Hold, func, SS / TT / FF
     - +18.1 / +12.3 / +8.1 ps
   * - Setup, shift, SS (worst, ``rst_n`` to ``cmd_ready``)
     - +542.1 ps
   * - Clock skew and port skew, ``clk``, SS (sign-off)
     - 55.9 ps and 38.0 ps
   * - Power at the workload, SS
     - 41.49 mW (SRAMs 29.0 mW; estimate)
   * - Static IR drop, VDD / VSS
     - 0.92% / 0.99% (estimate)
   * - Placed cells, cell area, utilization
     - 31,702; 4,590.0 um\ :sup:`2`; 54.0%
   * - Wire length, vias
     - 427,601 um; 367,682
   * - DRC, router markers, LVS
     - 0, 0, pass
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 100% of lines and branches
   * - Latency and intervals (bench)
     - 19 cycles; 8.00, 32.00 and 32.00 cycles

The own reports of run 026 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Report
     - Run 026
   * - Port registers (``make port-registers``)
     - 560, at most 17.82 um from the south core edge, 0 beyond 20 um
   * - Clock report, SS
     - ``clk`` skew 59.0 ps, mean 318.8 ps; ``aclk`` mean 308.4 ps
   * - Clock report, FF
     - ``clk`` skew 41.9 ps, mean 174.5 ps; ``aclk`` mean 161.7 ps
   * - Scan chains
     - 834, 834, 834, 834, 834, 833, 833 and 63 stages; shift passes
   * - Slice registers
     - 1,856, 0.000 um from their sites, no bit-order break
   * - Views, least port margin at SS
     - 21.8 ps on ``fill_req_ready`` setup
