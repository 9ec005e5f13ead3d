.. ============================================================================
.. 059-release.rst
.. Clean sign-off and release bars of release 1.2
.. ============================================================================

=============================
Runs 059 and 060: release 1.2
=============================

Run 059 was ``make signoff`` in a fresh clone of commit 2177107, with an
empty ``HOME`` and only the system ``PATH``, at 8 threads. It rebuilt the
block to GDS and views, ran the route checks with the spare check,
``make check-selftest``, the four-state reset check and the model, and the
whole sign-off, in 15 min 15 s:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   figures: ... cell_area_um2=4339.8 wire_length_um=4.1934e+05 power_mw=38.797 period_ns=0.943
            setup_slack_ns=0.011876 hold_slack_ns=0.007289 ...
   SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its final DEF equals that of runs 054 and 056 byte for byte, and it
matches the release digest that ``make eco`` checks. Every figure of run
056's record holds for it, the views' port figures lie within 0.5 ps of
release 1.1's, and the own checks gave the same reports.

Run 060 applied sign-off's release bars to run 059's build
(``signoff run signoff/baeza_bms.toml --release``), with the same figures
and nothing open, in 8 min 42 s:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run``, which runs ``make ci``, passed in a third fresh clone of
commit 2177107 with an empty ``HOME``, in 6 min 21 s.
