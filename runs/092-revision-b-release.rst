.. ============================================================================
.. 092-revision-b-release.rst
.. Revision B signed off in all three parts, and release 1.5
.. ============================================================================

===========================================================
Runs 092 to 100: revision B signed off, release 1.5
===========================================================

Every sign-off run here was ``make signoff`` with ``SIGNOFF_ARGS=--record``
in a clean clone of commit 5f37075 with an empty ``HOME``, three runs side
by side. Each rebuilt its part's released layout from the release commit
in the clone's history, matched the release digest, synthesized revision
B's RTL, ran the ECO, built and compared the views, ran the own checks
and self-tests, and then the whole sign-off.

1 Sign-off
==========

.. code-block:: text

   run  part             verdict                time     setup SS  hold FF  power     drop VDD/VSS   nets rerouted
   092  1.06 GHz         SIGNOFF FAIL, 28       37:12    +11.9     +7.3     38.80 mW  0.89% / 0.98%  59
        sign-off again   SIGNOFF PASS, 29       11:37    (the same build, alone)
   093  1.20 GHz grade   SIGNOFF PASS, 29       38:01    +19.3     +6.6     41.70     0.99% / 1.06%  47
   094  compact          SIGNOFF PASS, 29       36:26    +25.7     +6.8     39.48     1.14% / 1.02%  66

Run 092's first sign-off ended with the routing check's rule deck killed
(``openroad exited with -9``, memory, at 44 of 47 GB in use with the two
other sign-offs); every other check of it passed. The sign-off step,
``signoff run signoff/baeza_bms.toml --record`` in the same clone and
environment, was run again alone on the same build and passed.

Each run passed the function group on revision B: the bench (12 runs),
coverage (640 of 640 lines, 253 of 253 branches), mutants (29 of 30 and 20
of 20; the survivor is mutant 19, as before) and gate-level simulation of
the synthesized and the ECO'd netlist from four starts. The frozen check
against the base layout found 0 changes to the base layers, the pins,
their order and the outline, with 0 cells added, removed, resized or
moved. The equivalence and RTL checks proved every output, register and
macro input equal:

.. code-block:: text

   part       equiv (ECO netlist vs synthesis)   rtl (ECO netlist vs RTL)
   1.06 GHz   6 of 6, 139 s (alone)              6 of 6, 382 s (alone)
   grade      6 of 6, 272 s                      6 of 6, 1,079 s
   compact    6 of 6, 262 s                      6 of 6, 953 s

``make eco-endpoints`` on those runs' timing gives sign-off's worst slack
at the five rewired data inputs, in the functional mode:

.. code-block:: text

   part       SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
   1.06 GHz   +342.7     +105.9    +527.9     +65.5     +625.8     +40.1
   grade      +217.2     +91.1     +414.4     +56.3     +515.8     +33.0
   compact    +404.7     +108.9    +562.7     +59.7     +644.9     +31.4

The steps before sign-off gave the same ECO'd layouts as run 091's trials
(equal digests), so the mapping, routing and view figures of run 091 and
plan section 11 stand for these builds. The spare check with the change
list passed with 17 spares used and 439, 439 and 319 free.

2 Rebuild and CI
================

Run 095 ran ``make base eco eco-digest`` for each part in a clean clone of
commit bcd032a, which adds the three release 1.5 digests written from runs
092 to 094's ECO'd DEFs. Each matched its release digest and then its
revision B digest, wiring included: 7 min 9 s, 7 min 29 s and 7 min 26 s,
three side by side.

CI ran ``.ci/run`` in a clean clone of bcd032a with an empty ``HOME``
beside runs 096 and 097 and passed in 18 min 12 s; ``make ci`` took this
RTL, all layers, through synthesis, the equivalence proof and global
placement for each part, and compared the compact part's netlist with the
1.06 GHz part's. Run 099 repeated it alone in a clean clone of the
release commit, d8bc445, with an empty ``HOME``: passed in 12 min 8 s
(release 1.4's took 10 min 43 s).

3 Release
=========

Runs 096 to 098 applied sign-off's release bars (``--release``) to the
builds of runs 092 to 094, in the same clones after a pull of commit
7d7e214, which adds the records of those runs and changes no build input.
Runs 096 and 097 ran side by side with CI, run 098 after them.

.. code-block:: text

   run  part             verdict                time
   096  1.06 GHz         SIGNOFF PASS, 30       21:47
   097  1.20 GHz grade   SIGNOFF PASS, 30       21:48
   098  compact          SIGNOFF PASS, 30       14:46    (alone)

Nothing was open in any of them.

4 The earlier ECO test case
===========================

Run 100 ran ``make eco-test`` in run 092's clone after a pull of commit
574e04f, which runs the case of runs 055 and 058 in the base folder with
release 1.2's own scripts. The case's test failed on the release RTL and
passed on the patched one, and the variant's sign-off (logic, timing,
layout and decks) ended SIGNOFF PARTIAL with 22 checks passed, as in
release 1.4 (10 min 50 s).

5 Not checked here
==================

Run 092's sign-off is the second attempt of its sign-off step, in the same
clone. The grade's and the compact part's ECO test cases were not run.
