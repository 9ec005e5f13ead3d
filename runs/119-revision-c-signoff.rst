.. ============================================================================
.. 119-revision-c-signoff.rst
.. The four parts signed off from one commit for release 1.7
.. ============================================================================

========================================================
Runs 119 to 122: revision C and the deep part signed off
========================================================

Every run was ``make signoff SIGNOFF_ARGS=--record`` (with ``GRADE=fast``,
``PART=compact`` or ``PART=deep``) in a clean clone of commit 316941c with
an empty ``HOME``. Each built its part's layout from that tree (``make
final views``), compared the abstract LEF with the released one, checked
its global route, ran the own checks and their self-tests, the four-state
reset check, the model, the scan-then-functional run and its self-test,
then the whole sign-off. The layouts of runs 119 to 121 equal those of
closure builds 117c to 117e, wiring included, built at 4 threads where
these ran at 8, and run 122's matched the deep part's release 1.6 digest.

1 Sign-off
==========

.. code-block:: text

   run  part             start  verdict                 time      setup SS  hold FF  power     drop VDD/VSS   0.05 / 0.10 edges
   119  1.06 GHz         20:29  SIGNOFF PASS, 29        47:05     +15.7     +5.6     39.58 mW  0.92% / 1.03%  11 / 36
   120  1.20 GHz grade   20:29  SIGNOFF PASS, 29        45:27     +17.0     +8.0     42.57     1.08% / 1.13%  14 / 10
   121  compact          20:29  SIGNOFF PASS, 29        1:13:30   +29.8     +4.3     39.62     0.94% / 1.10%  10 / 8
   122  deep-buffer      20:48  SIGNOFF PASS, 28        1:05:37   +25.5     +6.9     40.28     0.63% / 0.73%   0 / 3

Runs 119 and 120 ran side by side. Run 121's sign-off step was held
stopped from 20:43 to 21:15, until run 120 ended, and run 122's layout
was built meanwhile, so that no more than two sign-off steps ran at once.
The machine, sampled every 10 s, peaked at 42.5 of 47 GB at 21:33, with
runs 121 and 122 and two sign-off checks of run 123's attempts beside
them, which were stopped then; the largest process of each run peaked at
8.2, 7.1, 6.2 and 8.3 GB. Run 122 gave release 1.6's figures to the last
digit.

Excerpts of run 119's sign-off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 257 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  frozen       3 of 3 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  rtl          6 of 6 items passed, 943 s
   PASS  bench        16 of 16 items passed, 969 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  power        4 of 4 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 1802 s
   PASS  ir           2 of 2 items passed, 1956 s
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

   drop/VDD   0.91841 % (at most 3), 5.79 mV at clkbuf_0__08063_ (150.228, 73.71)
   drop/VSS   1.027 % (at most 3), 6.47 mV at clkbuf_leaf_7_clk (154.872, 78.84)

2 Own checks
============

.. code-block:: text

   run  clk skew SS/FF  clk-aclk SS/FF  write regs out  longest write net  spares        slices        port registers
   119  34.5 / 20.5     -2.9 / +5.1     0 / 0           77.2 / 65.1 um     456, 1.57%    0.000 um      560 within 17.82 um
   120  49.4 / 39.8     -3.4 / +6.8     0 / 0           71.6 / 54.1 um     456, 1.59%    0.000 um      the same
   121  40.4 / 37.7     -3.9 / +2.5     0 / 0           75.0 / 60.2 um     336, 1.16%    0.000 um      the same
   122  57.1 / 43.0     -8.5 / +8.8     0 / 0           50.6 / 71.6 um     756, 1.96%    0.000 um      the same

Every spare is free, every chain shifted in the scan-then-functional run
and its self-test failed on each broken chain, and the LEF comparison
passed on each part. ``make grt-check`` failed on runs 119 to 121 with 11,
14 and 10 edges at 0.05, the listed miss, and ``make signoff`` went on;
the 0.10 figures are fresh routes of each run's clock tree stage
(``flow/grt_reserve.tcl``).

3 Against revision B
====================

Revision C gains on revision B's setup at SS in the 1.06 GHz part (+15.7
against +11.9 ps) and the compact part (+29.8 against +25.7 ps), on hold
at FF in the grade (+8.0 against +6.6 ps), on the write registers (none
outside, against about 300 a buffer), and on the compact part's edges at
0.05 (10 against 23). It loses on the grade's setup (+17.0 against +19.3
ps), on hold at FF in the 1.06 GHz and compact parts (+5.6 and +4.3
against +7.3 and +6.8 ps), on power (39.58, 42.57 and 39.62 against
38.80, 41.70 and 39.48 mW) and on the edges at 0.05 of the 1.06 GHz part
and the grade (11 and 14 against 0 and 3). Plan section 13.8 gives the
causes and run 123 the attempts.
