.. ============================================================================
.. 103-release-1.6.rst
.. The four parts signed off, rebuilt and released as 1.6
.. ============================================================================

=====================================================
Runs 103 to 113: four parts signed off, release 1.6
=====================================================

Every sign-off run here was ``make signoff`` with ``SIGNOFF_ARGS=--record``
in a clean clone of commit 4824637 with an empty ``HOME``, two runs side by
side. The deep-buffer part's run built its layout from that tree (``make
final views``), checked its global route and ran the own checks and
self-tests. Each released part's run rebuilt its released layout from the
release commit in the clone's history, matched the release digest,
synthesized this tree's RTL, ran revision B's ECO, built and compared the
views and ran the own checks and self-tests. Each then ran the whole
sign-off.

1 Sign-off
==========

.. code-block:: text

   run  part             start  verdict                 time     setup SS  hold FF  power     drop VDD/VSS   beside
   103  deep-buffer      14:37  SIGNOFF PASS, 28        51:01    +25.5     +6.9     40.28 mW  0.63% / 0.73%  104
   104  1.06 GHz         14:37  SIGNOFF PASS, 29        46:43    +11.9     +7.3     38.80     0.89% / 0.98%  103
   105  1.20 GHz grade   15:26  SIGNOFF PASS, 29        43:11    +19.3     +6.6     41.70     0.99% / 1.06%  106
   106  compact          15:30  SIGNOFF PASS, 29        39:35    +25.7     +6.8     39.48     1.14% / 1.02%  105

The deep part's sign-off step alone took 36 min 23 s, its routing rule
deck and mutants the longest (2,183 s). Its largest process peaked at 9.9
GB (``/usr/bin/time``), and the machine, sampled every 10 s, at 39.2 of 47
GB at 15:00, with run 104's sign-off beside it. The released parts' runs
104 to 106 gave release 1.5's figures to the last digit; their layouts are
the release layouts, matched to the digests before the ECO.

Excerpts of run 103's sign-off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 268 s
   PASS  slack        36 of 36 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 634 s
   PASS  bench        16 of 16 items passed, 968 s
   PASS  coverage     3 of 3 items passed, 1311 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  power        4 of 4 items passed, 1667 s
   PASS  routing      5 of 5 items passed, 1970 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 2183 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS baeza_bms_deep: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

   drop/VDD   0.62984 % (at most 3), 3.97 mV at clkbuf_leaf_13_clk (60.804, 106.65)
   drop/VSS   0.73143 % (at most 3), 4.61 mV at clkbuf_1_0__f_clk (115.992, 130.68)
   mutants    93.333 % (at least 85), 28 of 30 caught (1 others proved
              equivalent, 1 set aside); survivors 3 (bit 57 of the reset
              value of u_ref_buffer.read_second) and 21 (reset of
              u_tgt_buffer.output_valid)

The deep part's own checks in the same run: slices 2,880 registers at
0.000 um with no order break; scan 7,391 flip-flops in 8 chains, each
shifted at gate level; ``clk`` skew 57.1 ps (SS) and 43.0 ps (FF), mean
``clk`` minus ``aclk`` -8.5 ps and +8.8 ps; 0 of 1,024 write registers
outside their channel, longest write net 50.6 um (reference) and 71.6 um
(target); 560 port registers within 17.82 um of the south edge; 756 spare
cells in 63 groups (1.96%); reset reach 1 endpoint each; SLVT 0%; no
gcell edge over capacity at 0.05 (``make grt-check``), 3 at 0.10 (``make
grt-report`` on the same build); every own check failed on its broken
input (``make check-selftest``).

2 Rebuild
=========

Run 107 rebuilt each part in a clean clone of commit 17e5c77, which holds
the deep part's release digest. The deep part's ``make base PART=deep``
built its layout from commit 4824637 with that commit's scripts and
matched the release 1.6 digest, wiring included (8 min 23 s). ``make base
eco eco-digest`` of each released part rebuilt its released layout from
its release commit, matched its release digest, ran revision B's ECO and
matched the release 1.5 digest, wiring included: 10 min 24 s (1.06 GHz),
13 min 58 s (grade) and 5 min 48 s (compact), one after the other beside
runs 105 and 106.

3 Release bars
==============

Runs 108 to 111 applied sign-off's release bars (``--release``) to the
builds of runs 103 to 106, in the same clones checked out at the release
commit e4a269c, which adds the records of runs 103 to 107 and the deep
part's figures to ``runs/signoff.csv``. Nothing was open, and each
passed; the record check, N/A in the ``--record`` runs, counts here.

.. code-block:: text

   run  part             build of  verdict                 time     beside
   108  deep-buffer      103       SIGNOFF PASS, 29        34:15    109
   109  1.06 GHz         104       SIGNOFF PASS, 30        28:47    108
   110  1.20 GHz grade   105       SIGNOFF PASS, 30        32:34    109, 111 and CI
   111  compact          106       SIGNOFF PASS, 30        28:23    110 and CI

The largest process of run 108 peaked at 9.4 GB; the machine peaked at
40.7 GB with runs 110 and 111 and CI side by side.

4 CI
====

Run 112 was ``.ci/run`` in a clean clone of the release commit e4a269c
with an empty ``HOME``, beside runs 110 and 111: passed in 34 min 56 s.
Besides the released parts' steps it synthesized the deep part, proved its
netlist equal to its RTL and placed it through global placement, with
sign-off's lock, design and early checks (``make ci-grade PART=deep``
took 4 min 32 s of it in a trial before the release). Run 113 was
``.ci/run`` alone in a clean clone of ff6a681, which adds only the records
of runs 108 to 112: passed in 22 min 33 s, against 12 min 8 s for release
1.5's CI (run 099). The deep part's steps account for about 4.5 min of
the difference; the rest was not traced.
