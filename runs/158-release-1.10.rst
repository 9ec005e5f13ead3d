.. ============================================================================
.. 158-release-1.10.rst
.. Release 1.10: the 1.06 GHz part's and the deep part's new layouts, and
.. the release bars and metal change left open at release 1.9
.. ============================================================================

==================================================================
Runs 158 to 167: release 1.10, with the bars left open at 1.9
==================================================================

Release 1.9 left the 1.06 GHz part with 6 gcell edges over capacity at the
flow's 0.05 reserve and the deep part with 1, which ``make signoff`` let
through when ``signoff/pending`` listed them; the deep part missed its own
clock and spare targets, so its ``make signoff`` stopped at the clock
report; the release bars of the grade and the deep part, the metal
change's own sign-off and the 0.10 reserve were not run; and the proofs of
the surviving mutants had run on revision C's RTL only. The RTL is
unchanged (revision D, ``ID`` 0xB0000300 and 0xB0010200).

1 Global route (run 158)
========================

All layouts of this section were built from the tree at 8 threads to
global routing (``make grt``) with the settings named, in snapshots of
the working tree; the chosen ones were then routed (``make final``). The
table gives the edges over capacity at 0.05 of the flow's first route and
of its second, from scratch, which the flow runs when the first has any.

.. code-block:: text

   part      setting                                              draw   first  second
   1.06 GHz  release 1.9's                                        1      29     6
   1.06 GHz  vertical wires kept 2 um off the ref. inner faces    1      33     3
   1.06 GHz  the same, 4 um                                       1      0      -      chosen
   1.06 GHz  the same, 4 um                                       2      29     1
   1.06 GHz  the same, 4 um                                       3      19     24
   deep      release 1.9's, aclk chain of LVT buffers (below)     8      1      6
   deep      the same                                             1      14     15
   deep      the same                                             2      4      1
   deep      the same                                             3      3      2
   deep      the same                                             4      7      2
   deep      the same                                             5      4      2
   deep      the same                                             9      2      4
   deep      the same                                             10     1      2
   deep      the same                                             11     4      2
   deep      4 um keep-out at both buffers' inner faces           8 (*)  3      2
   deep      M6 straps cut 28 um into the channel at the band     8      3      3
   deep      M2 counted over the slice columns (reserve 0.8)      8      133    132

(*) with release 1.9's RVT chain; every other deep row has the LVT chain.

1.06 GHz part. Of the 6 edges of release 1.9's setting, all stood in the
gcell column x = 60.42 to 60.99 um, which holds the reference inner
SRAMs' west (pin) face at 60.48 um, at 9 wires against a capacity of 8:
there M2 and M4 are the SRAM's, and M6 is the only horizontal layer. Over
y = 66 to 90 um the M6 wires through that column were 3 to 8 rotated
outputs crossing the SRAM and 1 to 5 hops: wires to the face's pins that
ran up or down on M5 just inside the face (87 nets) and stepped on M6
into the pin's gcell. Global routing now keeps M5 and M7 off a strip
inside the face over the read band (``GRT_FACE_KEEPOUT``, 4 um), so those
wires run in the channel and reach their pins on M4 from the west. At
placement draw 1 the first route then had no edge over, and the flow went
on with it. Draws 2 and 3 of the same setting left 1 and 24; draw 3's
edges stood in the reference channel and at the target buffer's inner
face, where the keep-out is not set. The grade and the compact part keep
release 1.9's layouts, which routed with none, and the keep-out is off
there.

Deep part. Its edges stand in the channels' read columns (x = 56.43 to
57.57 and 59.28 um in the reference channel, 204.63 and 210.33 um in the
target's), at 16 to 18 wires on M4 and M6 against 15 to 20, and not at
the SRAM faces. At x = 57.1 um, inside the reference read column, 1,534
nets cross the read band (about 12 a gcell row): 510 SRAM read bits into
the first level of the bank selects, 200 select outputs into register D
pins, 187 register outputs into their inverters and the next scan input,
and about 300 nets within the select trees. Each register takes two banks
from each side, so one side's bits cross the column wherever the selects
stand. Three attempts were made at the cause besides the draws:

- the face keep-out of the 1.06 GHz part at both buffers' inner SRAMs:
  2 edges at draw 8 (release 1.9's setting had 1 there), as the edges are
  not at the faces;
- the M6 straps cut 28 um into the channel from the inner faces over the
  read band, over both read and rotate columns: 3 edges at draw 8; the
  rows that overflow hold no M6 strap;
- M2 counted over the slice columns at a reserve of 0.8 instead of 1.0,
  since the detailed router of the draw 8 build carried 436 M2 wires
  across the reference read column over the band (3.4 a gcell row; 92 to
  132 in the 1.06 GHz part's): 132 edges, as the global router then
  planned wires on M2 across the column that its pins do not leave room
  for. The reserve stays 1.0.

None reached no edge, and eight placement draws of the LVT chain setting
left 1 to 15 (1 at draw 2). ``signoff/pending`` lists the miss, and the
deep part is not signed off.

2 The deep part's clocks and spares (run 158)
=============================================

Release 1.9's routed balance trimmed ``aclk``'s chain at SS alone, and
left ``clk`` 24.8 ps after ``aclk`` at FF (5.6 ps at SS). The ``clk`` tree
crosses the deep part's larger die on long wires, whose delay scales less
from SS to FF than the chain's cells. BUFx4 at 20 ps and 11.5 fF takes
55.1 ps at SS and 29.7 ps at FF in RVT (1.85), 43.4 and 25.1 ps in LVT
(1.73) and 36.4 and 22.1 ps in SLVT (1.65). The chain is built of LVT
buffers, and the routed balance judges each change by the larger of the
SS and FF gaps (``CLOCK_BALANCE_CORNERS``): FF from the early arrivals,
taken to the late arrivals of the clock report by the SDC's derates
(1.05 / 0.95). On draw 8 the balance read ``aclk`` 55.0 ps after ``clk``
at SS and 26.5 ps at FF with 11 chain cells, took 2 out, and left +3.2 and
-3.3 ps; the clock report then read ``clk`` minus ``aclk`` -3.1 ps at SS
and +5.3 ps at FF. On draw 2 it left -3.1 and +0.2 ps. The two corners'
gaps now lie 6.5 ps apart, against 19.2 ps at release 1.9, so a balance
between them can hold both within 10 ps.

Spare groups 32 um apart instead of 28 hold 648 spare cells, 1.71% of
37,830 placed cells, in 54 groups (at 28 um: 756, 2.01%).

Draws 3 and 4 of the deep part, routed, missed the views' port budgets
(by 12.0 ps at ``fill_req_ready``, 7.6 ps at the fill return and 6.6 ps at
``cmd_data[65]``; by 7.7 ps at ``fill_rsp_valid``), and draw 2 missed
setup at SS by 35.4 ps at ``fill_rsp_data[0]``, whose input path carries
five hold cells for FF. Draw 8 passed the views and sign-off's slack and
electrical checks (setup +3.8 ps at SS, hold +5.5 ps at FF) before its
sign-off run.

3 Sign-off runs
===============

Each run was in a clean clone with an empty ``HOME``, with at most two
sign-off steps at once, started 5 to 10 minutes apart; memory peaked at
41.5 GB of 47 GB, with two sign-off steps, two candidate flows and their
partial sign-offs, which were then stopped; the kernel killed no run.

.. code-block:: text

   run  part             commit   what                                      verdict                 time
   159  1.20 GHz grade   c872763  make final views, digest, --release       SIGNOFF PASS, 30        25:41
   160  1.06 GHz         7b4510a  make signoff --record                     SIGNOFF PASS, 29        43:09
   161  1.06 GHz         7b4510a  make eco, eco-synth, eco-checks,          record FAIL; then
                                  eco-signoff (again with --record)         SIGNOFF PASS, 29        33:35
   162  1.06 GHz         a5ecf13  make final views, digest, --release       SIGNOFF PASS, 30        35:56
   163  deep-buffer      09f16a0  make signoff --record, by hand past       SIGNOFF PASS, 28        34:35
                                  grt-check (stopped there)
   164  deep-buffer      e43f7b5  make final views, digest, --release       SIGNOFF PASS, 29        22:21
   165  (RTL)            c872763  mutant proofs, id-select proof            PASS
   166  CI               e43f7b5  .ci/run                                   PASS, 29 steps          9:40
   167  grade, compact   e43f7b5  make final, make layout-digest            both match release 1.9's digests

The grade's rebuild matched its release 1.9 digest with wiring, and its
release bars (run 159) passed with no other sign-off step running, where
release 1.9's run 154 had been killed when memory ran out. Run 160 built the 1.06 GHz part's release 1.10
layout, matched its digest, passed ``make grt-check`` with no edge over
and reported 36 edges at 0.10, passed every own check and self-test, the
four-state reset check, the response enable's check, the model and the
scan-then-functional run, then the whole sign-off, and ``make drop-share``
(least margin 0.066% below the share). Run 162 rebuilt it at the commit
that holds run 160's figures, matched the digest and passed the release
bars.

Excerpts of run 160 and run 162:

.. code-block:: text

   grt-check: PASS no gcell edge over capacity
   grt-reserve: 36 gcell edges over capacity at 0.10 (the plan's aim is none)
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   drop_share: PASS 2 rails within their shares, least margin 0.06635%
   drop/VDD   0.82365 % (at most 3), 5.19 mV at _33729_ (59.265, 76.41)
   drop/VSS   0.80349 % (at most 3), 5.06 mV at clkbuf_leaf_5_clk (149.364, 70.2)
   setup/func/SS  0.018293 ns, fill_req_ready to u_fill_seq.u_request_port.x_q[2]$_SDFFE_PP0P_/D
   hold/func/FF   0.00949 ns, g_channel[1].u_tree.sum[12]$_SDFF_PP0_/QN to
                  g_channel[1].u_tree.high_partial[11]$_SDFF_PP0_/SI
   (run 162)
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS baeza_bms: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench's mutant check kept three survivors in run 160 (28 of 30 and 19
of 20 caught): a read register's reset bit, the accumulator's reset stuck
at 1 in the footprint buffer, and the ``ID`` decode stuck at 0. Run 165
proved them unobservable at the ports on revision D's RTL::

   mutant-proofs: PASS, both mutants are unobservable at the ports in both settings
   mutant-proofs-selftest: PASS, each miter failed on its bad input
   equiv-mutant-id-select: PASS, the mutant equals the netlist at metal revision 0x00 and differs at s_axi_rdata[0] alone at 0x01

The metal change of bit 0 on run 160's layout (run 161: ``make eco``,
``make eco-synth``, ``make eco-checks`` and ``make eco-signoff`` in that
clone) moved bit 0's gate input from its tie-low to its tie-high cell,
rerouted 2 nets with 0.43 um of new wire, and passed the own route checks.
Its first sign-off failed only the record check::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for baeza_bms_eco: run once with --record, and commit it
   SIGNOFF FAIL baeza_bms_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run again with ``ECO_SIGNOFF_ARGS=--record``, it passed, and the drop
check after it::

   SIGNOFF PASS baeza_bms_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   drop_share: PASS 2 rails within their shares, least margin 0.06635%

Run 163 (deep part) matched the release 1.10 digest and stopped where the
target now stops on any edge over::

   grt-check: FAIL gcell edges over capacity: 6

The rest of the target ran by hand in the same clone, in its own order:
``make grt-reserve`` (4 edges at 0.10), ``make route-checks
check-selftest reset-x reset-hold model``, ``make scan-func
scan-func-selftest``, the whole sign-off with ``--record`` and ``make
drop-share``::

   slow   mean latency clk minus aclk: -3.1 ps  PASS
   fast   mean latency clk minus aclk: +5.3 ps  PASS
   PASS  count        648 spare cells, 1.71% of 37830 placed cells (1 to 2%)
   SIGNOFF PASS baeza_bms_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   drop_share: PASS 2 rails within their shares, least margin 0.00190%
   drop/VDD   0.6281 % (at most 3), 3.96 mV at clkbuf_1_0__f_clk (116.586, 118.53)
   setup/func/SS  0.003782 ns, fill_rsp_data[485] to u_fill_capture.data[485]$_SDFF_PP0_/D
   hold/func/FF   0.005511 ns, fill_rsp_data[94] to u_fill_capture.data[94]$_SDFF_PP0_/D

Run 167 built the grade and the compact part in clean clones of e43f7b5,
the release commit, and matched both to their release 1.9 digests, wiring
included, so release 1.10 carries their layouts unchanged::

   layout_digest: PASS .../baeza_bms_fast/flow/results/6_final.def is the layout of signoff/frozen/baeza_bms_fast_1.9.digest (cells, places, pins and wiring), 99621 cells
   layout_digest: PASS .../baeza_bms_compact/flow/results/6_final.def is the layout of signoff/frozen/baeza_bms_compact_1.9.digest (cells, places, pins and wiring), 77603 cells

Run 164 rebuilt the deep part at the release commit, matched its release
1.10 digest, and passed sign-off's release bars, which hold no own target
of the project; its global route's 6 edges stay the part's open own
target::

   layout_digest: PASS .../baeza_bms_deep/flow/results/6_final.def is the layout of signoff/frozen/baeza_bms_deep_1.10.digest (cells, places, pins and wiring), 154841 cells
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS baeza_bms_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (run 166) passed in a clean clone of commit e43f7b5, whose code is
release 1.10's, with an empty ``HOME``: 29 steps in six lanes in 9 min 40
s, beside the deep part's release build (release 1.9's run 157: 8 min 18 s
alone)::

   CI: equiv-selftest passed in 36 s: equiv-placed-selftest: PASS, the proof failed on every broken netlist at its expected point
   CI: 29 steps, 0 failed, 9.63 minutes in all

4 Own checks
============

.. code-block:: text

   check                          1.06 GHz (160)   deep (163)
   clk skew at SS (own)           50.6 ps          34.7 ps
   mean latency clk-aclk SS, FF   -9.2, +1.0       -3.1, +5.3
   spares                         456, 1.59%       648, 1.71%
   tie cells, farthest            1.76 um          -
   write registers outside        0 / 0            0 / 0
   longest write net              67.6 um          70.2 um
   port registers, farthest       17.82 um         17.82 um
   SLVT share                     0%               0%
   views, worst port margin       26.1 ps          3.9 ps
   edges at 0.05, 0.10            0, 36            6, 4

The grade and the compact part keep release 1.9's figures (runs 150 and
151); the grade's 0.10 reserve on run 159's build is 8
edges and the compact part's, on a build of this tree to the clock tree,
18.

5 Not done
==========

- The deep part's edges over at 0.05 stay (section 1), and the part is
  not signed off. A change of the slice placement that keeps each side's
  bank selects apart was not tried.
- The deep part's draws were judged at global route and, for the routed
  ones, by the views and sign-off's slack; draws 5, 9, 10 and 11 (2 to 4
  edges) were not routed.
- The 1.06 GHz part's own ``clk`` skew at SS rose from 30.9 to 50.6 ps,
  within its limit of 60 ps; it was not traced.
