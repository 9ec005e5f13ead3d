.. ============================================================================
.. 148-release-1.9-signoff.rst
.. The four parts of release 1.9 signed off
.. ============================================================================

=========================================================
Runs 148 to 157: release 1.9 signed off, with its records
=========================================================

Runs 148 to 151 were ``make signoff SIGNOFF_ARGS=--record`` (with
``GRADE=fast``, ``PART=compact`` or ``PART=deep``) in clean clones with an
empty ``HOME``. Each built its part's layout from that tree (``make final
views``), matched it to its release 1.9 digest, compared the abstract LEF
with the released one, checked its global route against ``signoff/pending``,
ran the own checks and their self-tests, the four-state reset check, the
response enable's check, the model, the scan-then-functional run and its
self-test, then the whole sign-off and the drop check against the part's
share. Runs 152 to 155 applied sign-off's release bars (``--release``) to
those builds at a later commit, which added the recorded figures; runs 153
and 154 were killed when memory ran out.

1 What happened
===============

- The first runs of commit c97bdcb stopped in ``make views`` on the second
  form of the response enable (run 147).
- Run 148 (1.06 GHz, commit edbe347) passed every check but coverage,
  whose compiler was killed when memory ran out beside three other runs
  (``c++: fatal error: Killed signal terminated program cc1plus``). The
  coverage check alone then passed on the same build (3 of 3 items, 400 s),
  and the release run 152 passed all 30 checks, coverage included.
- The grade's first run (commit edbe347) failed sign-off's slack by 3.9 ps:
  ``hold/shift/FF: -0.003931 ns, aresetn to
  u_axi_reset.g_response.sample1_n$_DFF_P_/D``. The deep part's candidate
  missed the same check by 17.0 ps. Both parts now swap the three delay
  cells before that pin for hold cells of the same footprint on the routed
  design (commit c57e473), and their runs 150 and 149 are of that layout.
- The deep part's draw 4 (commit edbe347) failed the views' port budgets
  at the fill port (run 147); draw 8 took its place (commit b343fae).
- Run 149 (deep, commit c57e473) stopped at the own clock report:
  ``fast mean latency clk minus aclk: +24.8 ps FAIL over 10 ps apart``.
  ``make -k route-checks`` then found the spare count over 2% as well
  (``756 spare cells, 2.01% of 37527 placed cells (1 to 2%)``). Both are
  listed in ``signoff/pending``. The rest of ``make signoff`` ran by hand
  in the same clone. Its first sign-off step was killed by the kernel when
  memory ran out beside two other sign-offs and was run again alone beside
  one.

2 Sign-off
==========

The table gives each run's end, verdict, wall time and main figures
(setup at SS and hold at FF in ps).

.. code-block:: text

   run  part             commit   end    verdict                 time     setup SS  hold FF  power     drop VDD/VSS      0.05
   148  1.06 GHz         edbe347  22:59  28 passed, coverage     45:46    +25.3     +8.0     39.38 mW  0.815% / 0.799%   6
                                         killed (memory)
   149  deep-buffer      c57e473  00:26  SIGNOFF PASS, 28        34:58    +21.5     +5.9     39.98     0.567% / 0.614%   1
                                         (sign-off step at ea5612a)
   150  1.20 GHz grade   93e1df8  23:55  SIGNOFF PASS, 29        52:00    +14.9     +7.2     42.39     0.904% / 0.822%   0
   151  compact          edbe347  23:27  SIGNOFF PASS, 29        73:07    +27.6     +10.1    39.56     0.824% / 0.822%   0
   152  1.06 GHz         939a971  23:50  SIGNOFF PASS, 30        37:21    release bars on run 148's build
   153  deep-buffer      7685e2c  00:36  killed (memory)         6:34     12 checks passed before the kill
   154  1.20 GHz grade   299d5b2  00:37  killed (memory)         7:14     13 checks passed before the kill
   155  compact          42281d5  00:26  SIGNOFF PASS, 30        29:10    release bars on run 151's build

Runs 150 and 151 include the time that the hold script kept their
sign-off step stopped, and run 149's time is that of its second sign-off
step alone. The layouts of runs 148, 150 and 151 matched their release 1.9
digests, and run 149's build gave the deep part's, which a candidate build
of the same commit matched. ``make drop-share`` passed on each: least
margin 0.075% (1.06 GHz, on run 152's report), 0.086% (grade), 0.198%
(compact) and 0.063% (deep) below the share.

Excerpts of run 152, the 1.06 GHz part's release bars:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 905 s
   PASS  coverage     3 of 3 items passed, 1182 s
   PASS  bench        16 of 16 items passed, 1184 s
   PASS  power        4 of 4 items passed, 1886 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

   drop/VDD   0.81492 % (at most 3), 5.13 mV at _33729_ (59.265, 76.41)
   drop/VSS   0.79889 % (at most 3), 5.03 mV at clkbuf_leaf_5_clk (149.364, 70.2)
   setup/func/SS  0.025255 ns, fill_req_ready to u_fill_seq.u_request_port.y_q[3]$_SDFFE_PP0P_/D
   hold/func/FF   0.00801 ns, u_axi_regs.tgt_surface[7]$_SDFF_PP0_/QN to
                  u_cmd_queue.g_entry[2].word_q[101]$_SDFF_PP0_/D

3 Own checks
============

The own checks' figures of each part, from its run's reports:

.. code-block:: text

   check                          1.06 GHz        grade           compact         deep
   clk skew at SS (own)           30.9 ps         30.4 ps         36.8 ps         29.5 ps
   mean latency clk-aclk SS, FF   -4.2, +2.8      -8.0, +5.0      -5.7, +6.7      +5.6, +24.8 FAIL
   spares                         456, 1.59%      456, 1.59%      336, 1.17%      756, 2.01% FAIL
   tie cells, farthest            1.76 um         1.05 um         1.27 um         -
   write registers outside        0 / 0           0 / 0           0 / 0           0 / 0
   longest write net              66.9 um         62.3 um         94.0 um         69.8 um
   port registers, farthest       17.82 um        17.82 um        17.82 um        17.82 um
   reset reach, aresetn           4 of 4          4 of 4          4 of 4          4 of 4
   SLVT share                     0%              0%              0%              0%
   views, worst port margin       34.0 ps         15.8 ps         28.6 ps         7.1 ps

The metal change of bit 0 on run 148's layout (run 156, ``make eco``,
``make eco-synth`` and ``make eco-checks`` in that clone) rerouted 2 nets
with 0.43 um of new wire (1.96 um at release 1.8), and the own route
checks passed on it, tie cells within 1.76 um.

CI (run 157) passed alone in a clean clone of commit 8fcfcb5 with an
empty ``HOME``, 29 steps in six lanes in 8 min 18 s, the placed netlists'
proofs and the response enable's check among them::

   equiv-selftest: equiv-placed-selftest: PASS, the proof failed on every broken netlist at its expected point
   CI: 29 steps, 0 failed, 8.28 minutes in all

An earlier CI run at edbe347, beside four other runs, lost its two bench
lanes when the compiler was killed for memory; every other step passed.

4 Not done
==========

- The deep part's own clock report and spare count miss their targets
  (above); its layout was not drawn again for them.
- The release bars of the grade and the deep part (runs 154 and 153):
  both runs were killed by the kernel when memory ran out with the two
  running at once (``Out of memory: Killed process ... (python3)``), and
  were not run again.
- The 0.10 reserve was not measured on the release 1.9 layouts.
- The metal change's own sign-off (``make eco-signoff``) was not run; the
  metal change of bit 0 was built on run 148's layout and passed its own
  checks (run 156).
