.. ============================================================================
.. 075-compact-release.rst
.. The compact part signed off, and release 1.4 of all three parts
.. ============================================================================

=====================================================
Runs 075 to 090: the compact part closed, release 1.4
=====================================================

Every sign-off run here was ``make signoff`` with ``SIGNOFF_ARGS=--record``
in a clean clone with an empty ``HOME``, 5 threads for the flow, three
runs side by side. ``--release`` runs took sign-off's release bars on those
clones' builds after a pull of the records.

1 The first compact sign-off and why it was redone
==================================================

Run 075 signed off the floorplan of run 074d, whose M6 straps stood only
in the gaps between the SRAM pin bands. Its first attempt (commit
da3d3d5) stopped in ``make check-selftest``: the bad input of the new
write-register check looked only for a register that the placer had
placed, and the compact part's are fixed by the slice placement (commit
6724bb7 fixed it). The second attempt passed:

.. code-block:: text

   run  part, commit              verdict               time     setup SS  hold FF  power     drop VDD/VSS
   075  compact, 6724bb7          SIGNOFF PASS, 29      35:34    +3.9 ps   +6.9 ps  39.54 mW  2.43% / 2.48%
   076  1.06 GHz, 6724bb7         SIGNOFF PASS, 29      36:22    +11.9     +7.3     38.80     0.89% / 0.98%
   077  1.20 GHz grade, 6724bb7   SIGNOFF PASS, 29      35:51    +19.3     +6.6     41.70     0.99% / 1.06%
   078  1.06 GHz --release        SIGNOFF PASS, 30      26:38    (run 076's build, commit 712463a)
   079  1.20 GHz --release        SIGNOFF PASS, 30      26:45    (run 077's build, commit 712463a)
   080  compact ECO test          SIGNOFF PARTIAL, 22   28:32    (run 075's build)

Sign-off's drop map of run 075 peaked at 15.3 mV over the read band and
stayed above 7 mV over the whole height of the pin bands, where the cells
hang on the M5 straps between M6 pairs up to 32 um apart. That leaves the
SoC's grid about 0.5% of the 3%. Run 081 ran sign-off's ``ir`` and
``power`` checks alone on run 074e, the same floorplan with the released
grid: 1.14% (VDD) and 1.02% (VSS), 39.48 mW. The part took the released
grid back (commit b43c6e1), and runs 075 to 080 were set aside: their
release digest and frozen DEF were withdrawn before they were used.

2 Runs 082 to 084: the three parts at commit b43c6e1
=====================================================

.. code-block:: text

   run  part            verdict               time     setup SS/TT/FF            hold SS/TT/FF        shift setup SS
   082  compact         SIGNOFF PASS, 29      34:16    +25.7 / +106.6 / +150.0   +23.0 / +11.3 / +7.0   +568.4 ps
   083  1.06 GHz        SIGNOFF PASS, 29      34:20    +11.9 / +105.3 / +154.4   +17.7 / +11.5 / +7.3   +530.4
   084  1.20 GHz grade  SIGNOFF PASS, 29      34:38    +19.3 / +96.8 / +134.2    +26.6 / +18.3 / +6.6   +529.7

The 1.06 GHz part's and the grade's final DEFs equal their release digests
(``make release-digest`` in each run), and their sign-off records are
unchanged. The compact part's own checks in run 082:

.. code-block:: text

   make grt-check              FAIL  gcell edges over capacity: 23 (24 after the first route; the listed miss)
   make write-registers        PASS  ref 0, tgt 0 outside; longest write net 86.75 um (ref), 64.01 um (tgt)
   make slice-report           PASS  2,880 registers, 0.000 um, 0 bit order breaks
   make clock-report           PASS  clk skew 57.1 ps SS, 39.0 ps FF; clk minus aclk -6.7 ps SS, +3.3 ps FF
   make port-registers         PASS  560 within 17.82 um of the south core edge
   make spare-check            PASS  28 groups, 336 spares, 1.17% of 28,653 placed cells
   make vt-share               PASS  24,598 RVT, 4,055 LVT, 0 SLVT
   make utilization            PASS  67.0% with taps, ceiling 75%
   make read-band              66% reference channel, 58% middle, 66% target channel
   make views-check            PASS  every port figure within budget, worst fill_req_ready setup at SS, 27.5 ps
   make check-selftest         PASS  every own check failed on its broken input, bad_write.def included

Sign-off's figures: 39.48 mW (SRAMs 26.88, flip-flops 5.21, logic 5.55,
clock 1.83, leakage 1.12), drop 1.14% VDD and 1.02% VSS, 442,274 um of
wire, 0 router and DRC markers, LVS passed, the frozen check of the pin
order against release 1.1's pins-and-outline DEF passed. After the run,
the part's pins-and-outline DEF and release digest were written from its
final DEF (commit eef75d2), and the part's configuration holds its pins,
their order and its outline to that DEF.

Global routing at 0.10, a fresh route of each part's clock tree stage
database (``make grt-report`` on the builds of runs 082 to 084): 20 edges
on the 1.06 GHz part, 8 on the grade, 34 on the compact part.

3 Runs 085 to 090: release 1.4
==============================

.. code-block:: text

   run  what                                                 verdict                    time
   085  --release, 1.06 GHz part, run 083's build, eef75d2   SIGNOFF PASS, 30, nothing  36:06
                                                             open
   086  --release, 1.20 GHz grade, run 084's build           SIGNOFF PASS, 30, nothing  12:42
                                                             open (second attempt)
   087  --release, compact part, run 082's build             SIGNOFF PASS, 30, nothing  35:13
                                                             open
   088  make eco-test PART=compact, run 082's build          SIGNOFF PARTIAL, 22        14:32
                                                             (second attempt)
   089  make final PART=compact and its release digest,      layout_digest PASS         5:33
        clean clone of fcd430b
   090  .ci/run, clean clone of 8357f35 (release 1.4),       passed                     10:43
        empty HOME

The first attempts of runs 086 and 088 ran beside runs 085 and 087, the
three parts' ``make grt-report`` and each other, and the machine ran out of
memory: the kernel ended the grade's detailed-routing check (``openroad
exited with -9``, SIGNOFF FAIL on ``routing`` alone) and the ECO test's
sign-off run. Both were run again alone and passed; nothing of the design
or the flow changed between the attempts.

Run 088 took the ECO test case (``cmd_ready`` released one cycle later,
as in run 055) from the compact part's release digest to sign-off. It used
one spare group of the west band (``spare_west_3_0``: the flip-flop, a NOR2
and an inverter, 16.6 to 17.3 um from their targets), added, removed,
resized and moved no cell and rerouted 7 nets. The frozen check held the
base layers, pins, pin order and outline (4 of 4), setup at SS stayed
+25.7 ps and hold at FF +7.0 ps, and 22 checks passed. As on the other
parts, the variant gets sign-off's logic, timing, layout and decks groups
only, not the function group or the project's route checks.
