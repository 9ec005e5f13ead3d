.. ============================================================================
.. 114-ci-step-times.rst
.. CI's steps timed at release 1.6, alone
.. ============================================================================

=========================================
Run 114: CI's step times at release 1.6
=========================================

``.ci/run`` ran in a clean clone of commit 0a17422 (release 1.6 and its
records) with an empty ``HOME``, every output line time-stamped. Nothing
else ran on the machine but the reading and writing of files. It passed in
1517 s (25 min 17 s), against 22 min 33 s in run 113; the cause of the
difference was not traced. The table gives each step.

.. code-block:: text

   step                                              start     end       minutes
   model, reset-x                                    19:00:05  19:00:08   0.05
   formal (hand-over proof)                          19:00:08  19:00:14   0.10
   checks (gating proofs and checker)                19:00:14  19:02:55   2.68
   sign-off lock, design, bench, mutants, coverage   19:02:55  19:08:47   5.87
   flow-ci, 1.06 GHz (synthesis 0.35, placement 0.90) 19:08:48  19:10:04   1.27
   reset-reach, equiv                                19:10:04  19:10:33   0.48
   early, 1.06 GHz                                   19:10:33  19:12:16   1.72
   ci-grade fast (synth, place, equiv, design, early) 19:12:17  19:16:31   4.23
   ci-grade compact                                  19:16:31  19:20:27   3.93
   ci-grade deep                                     19:20:27  19:25:22   4.92

The four early runs took 8.6 minutes (34%), the released setting's bench,
mutants and coverage 5.9 minutes and the four placements 5.9 minutes. Every
step ran one after the other, and the load stayed near 3.5 of 15 cores. The
budget that follows is in plan section 13.7.
