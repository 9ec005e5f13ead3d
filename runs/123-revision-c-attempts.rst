.. ============================================================================
.. 123-revision-c-attempts.rst
.. Attempts on revision C's missed aims, on the 1.06 GHz part
.. ============================================================================

=================================================
Run 123: attempts on the aims that revision C missed
=================================================

Two layouts of the 1.06 GHz part were built from commit 316941c with one
setting changed on the command line (``make final``, 4 threads), and
judged by sign-off's ``slack``, ``power`` and ``electrical`` checks
(``signoff run signoff/baeza_bms.toml -D build=...``), beside runs 121
and 122.

.. code-block:: text

   build  change                                        setup SS  hold FF  power      logic class
   119    as released (for reference)                   +15.7     +5.6     39.579 mW  5.559 mW
   123a   last hold buffer before an SRAM pin becomes    +14.3     +5.6     39.578     5.558
          a delay cell (HOLD_CELLS_KEEP_AT_MACROS=0)
   123b   hold margin of the routed repair 10 ps         +15.7     +7.6     39.579     5.560
          (ROUTED_HOLD_MARGIN, 8 as released)

123a shows that the hold buffers kept at the SRAM pins do not cause the
power that revision C adds: with delay cells there the power is the same
to 1 uW. The rise in the logic class (5.56 mW against release 1.1's 4.83
mW) was not traced further; revision C has 20 mm more wire (440 against
420 mm) and 67 um2 more cell area. 123b meets revision B's hold at FF
(+7.6 against +7.3 ps) at no cost in setup or power. Neither build went
into release 1.7, whose sign-off runs had ended; 123b's setting is the
first change for a later respin of the 1.06 GHz part, and was not tried on
the grade or the compact part. No attempt was made on the grade's setup
at SS or on the power, beyond 123a; the plan's three attempts for each
missed aim were not made.
