.. ============================================================================
.. 124-release-1.7.rst
.. Release bars, rebuilds and CI of release 1.7
.. ============================================================================

================================================
Runs 124 to 129: release 1.7's bars and rebuilds
================================================

Every run here was at the release commit c7dd119, in a clean clone with an
empty ``HOME``.

1 Release bars
==============

Runs 124 to 127 applied sign-off's release bars (``signoff run ...
--release``) to the builds of runs 119 to 122, in the same clones checked
out at the release commit, two side by side.

.. code-block:: text

   run  part             verdict                 time     record        beside
   124  1.06 GHz         SIGNOFF PASS, 30        31:55    25 of 25      125, rebuilds
   125  1.20 GHz grade   SIGNOFF PASS, 30        30:53    25 of 25      124, rebuilds
   126  compact          SIGNOFF PASS, 30        26:05    25 of 25      127, revision B's rebuilds
   127  deep-buffer      SIGNOFF PASS, 29        30:45    29 of 29      126, revision B's rebuilds

Nothing was open: the three rows of ``signoff/pending`` are the project's
own (the global-route misses at 0.05), which sign-off does not judge. The
largest process of each run peaked at 6.9, 6.8, 6.4 and 9.5 GB, and the
machine at 37.9 of 47 GB.

2 Rebuilds
==========

In run 128 each part's layout was built again with ``make final layout-digest`` (8
threads) and matched its release digest, cells, places, pins and wiring:

.. code-block:: text

   part        digest                        time
   1.06 GHz    baeza_bms_1.7.digest          9:44
   grade       baeza_bms_fast_1.7.digest     10:05
   compact     baeza_bms_compact_1.7.digest  9:26
   deep        baeza_bms_deep_1.6.digest     12:56

``make revb`` rebuilt revision B of each released part from release 1.5's
tree, and each matched its base digest (1.2, 1.3 and 1.4) and its release
1.5 digest, wiring included, and passed its own checks: 19:37, 19:47 and
19:41.

3 CI
====

Run 129: ``.ci/run`` ran alone in a clean clone of the release commit with an
empty ``HOME`` and passed in 6 min 57 s (417 s), with every step in its
lane; the machine's memory peaked at 27.9 of 47 GB while both bench lanes
compiled. The table gives the lanes' steps as CI printed them.

.. code-block:: text

   step             start     end       minutes  result
   bench            23:07:08  23:13:27     6.32  pass
   bench-deep       23:07:08  23:13:46     6.63  pass
   model, reset-x, formal                  0.22  pass
   checks           23:07:21  23:11:09     3.80  pass
   synth, place (1.06 GHz)                 1.95  pass
   synth-deep, place-deep                  2.08  pass
   synth-compact, compare, place-compact   1.74  pass
   synth-fast, place-fast                  2.03  pass
   equiv, equiv-fast, equiv-deep           1.11  pass
   early-deep       23:09:28  23:12:56     3.47  pass
   early-compact    23:10:49  23:13:36     2.78  pass
   early-fast       23:11:41  23:13:55     2.23  pass
   early            23:12:07  23:14:03     1.93  pass
   CI: 26 steps, 0 failed, 6.93 minutes in all

At release 1.6 CI took 25 min 17 s alone (run 114) and ran every check in
sequence; release 1.7's CI runs the same checks and the deep setting's
bench, mutants and coverage in less than a third of that. The two bench
lanes are the longest path.
