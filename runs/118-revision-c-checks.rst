.. ============================================================================
.. 118-revision-c-checks.rst
.. Revision C's tests, proofs, revision B's rebuild and the metal change
.. ============================================================================

=======================================================
Run 118: revision C's tests, proofs and metal change
=======================================================

Each check below ran on the working tree that became commits e1674e0 to
4685eaa, at most 4 threads, beside the layout runs of runs 116 and 117.

1 Bench and ID
==============

``make bench-revision-b-selftest`` ran the released design file's 12 bench
runs on revision B's RTL (release 1.5). The 7 runs that read ``ID``
failed on it, each with every ID read wrong (random 1 to 3: 130, 99 and
152 reads; axi 22; reset_core 11; reset_axi 7; reset_edges 36, each
0xB0000101 against 0xB0000200), and the 5 that read none (workload,
corners, cases, surfaces, errors) passed. The target failed, as it must,
on the tree's own RTL ("7 runs read ID and did not fail on it"), on a
commit that is not in the clone, on a tree without ``bms_axi_regs.sv``,
and with a 1-s time-out. Sign-off's bench passed on the released and the
deep settings (16 of 16 each), and ``make bench-deep-selftest`` passed.

2 Proofs
========

.. code-block:: text

   target                             outcome                                                          time
   equiv                              netlist equal to the RTL                                         26 s
   equiv-revision-b                   equal with ID 0xB0000200; as released, s_axi_rdata[0], [8], [9]  2 min 20 s
                                      differ and nothing else (4 proofs)
   equiv-revision-b-selftest          failed on a missing commit, an unchanged patch, IDs 0xB0000301   2 min 40 s
                                      and 0xB0010200, a base already at 0xB0000200, a 1-s budget
   equiv-mutant-id-select             equal at metal revision 0x00; at 0x01, s_axi_rdata[0] alone      2 min 14 s
   mutant-proofs                      output_valid reset: proved, both settings (depth 8);             5 min 12 s
                                      read_second bit 57: proved, both settings (depth 2, two parts)
   mutant-proofs-selftest             each miter failed at its assertion on its bad input              57 s

The first miter passed in 4 s because synthesis had merged the two copies'
uninitialised registers; the scripts keep them apart since. The mutant
of bit 57 survives in the released parts too (mutant 3 of sign-off's
draw), not only in the deep part, and the ID decode's mutant (92) is new
with revision C's RTL.

3 Scan, then functional operation
=================================

``make scan-func`` on revision B's routed netlists of all four parts (the
release 1.6 builds) shifted a random pattern through all 8 chains (5,911
flip-flops, 7,391 in the deep part), checked 65 bits at each scan output,
left test mode by the sequence of the integration notes, section 5.1, and
ran the cases, corners, surfaces and errors tests to BENCH PASS, the
model's 437 cases included, in 18 to 21 s a part. ``make
scan-func-selftest`` broke chain 0 and then chain 7: each run failed on
that chain alone (35 and 25 of 65 bits wrong). The shift runs at the
bench's functional clocks, not the 200 MHz of shift mode, with no delays.

4 Revision B and the metal change
=================================

``make revb`` on the 1.06 GHz part rebuilt the base from 2177107 and
matched the 1.2 digest, applied revision B's change (17 spares, 53 nets
rerouted) and matched the 1.5 digest, wiring included, and passed its own
checks, in 18 min 42 s with release 1.5's settings (8 threads). In a clone
made with ``--depth 1`` it stopped before building, naming the missing
commit.

``make eco`` on a revision C trial layout of the 1.06 GHz part moved the
B input of ``g_bit[0].u_gate`` to its tie-high cell's net: 0 cells added,
removed, resized or moved, 2 nets rerouted, no DRC marker. ``signoff run
signoff/baeza_bms_eco.toml --only frozen,equiv,rtl`` passed all three:
base layers, pins, pin order and outline unchanged, and the netlist equal
to the RTL with ``BMS_METAL_REVISION`` 1 (231 outputs, 5,919 register
next states, 2,120 SRAM inputs). The tie-high cell of that layout stood
51 um from its gate, so the new wire is 51 um. The trial layout's views
missed a port budget and its write registers were placed by the placer,
so ``eco-views`` and the write-register check were not judged on it.

5 CI
====

CI in six lanes (``mk/ci.mk``) passed in a clean copy of the working tree
in 11.1 minutes, under a load of 28.5 on average from other runs (the two
bench lanes took 10.2 minutes against 5.9 alone); the machine's memory
peaked at 29.7 GB. It was not timed alone; run 128 is.
