.. ============================================================================
.. 015-second-review.rst
.. Checks of the second review's cases on the frozen design
.. ============================================================================

=================================================
Run 015: the second review's cases on the design
=================================================

A second review of the plan gave four cases (design review, section 2).
Each was first checked on the design as frozen at commit cd08955 and
signed off in run 013, before any change.

Pin skew between ``clk`` and ``aclk``
=====================================

The routed block of run 013 was timed with ``aclk`` given a source latency
of -25, 0 and +25 ps against ``clk``, one corner a session, with the flow's
extraction (``runs/015-pin-skew.tcl``). With ``aclk`` 25 ps late, hold on
the paths from ``clk`` to ``aclk`` failed at FF:

.. code-block:: none

   corner    aclk  path             setup      hold
   fast     +25.0  clk->aclk        326.9      -7.8
   fast      +0.0  clk->aclk        301.9      17.2
   slow     +25.0  aclk->clk         37.8      98.2

The constraints of both modes now add 25 ps to the setup and hold
uncertainty of every path between the two clocks, and the integration notes
give 25 ps as the SoC's limit at both corners.

Reset assertion
===============

The new reset reach check (``flow/reset_reach.tcl``) lists the timing
endpoints that each reset pin reaches in functional mode. On the frozen
netlist it failed, because each pin reached the clear pins of both
synchronizer flops, whose outputs then fall between clock edges:

.. code-block:: none

   rst_n         2 endpoints  FAIL
     reaches  u_core_reset.stage1_n$_DFF_PN0_/RESETN
     reaches  u_core_reset.stage2_n$_DFF_PN0_/RESETN
     stops at u_core_reset.u_bypass/A2

After the change to synchronous assertion it passes on the synthesized and
the routed netlist (each pin reaches only its first stage's D pin), and in
the self-test it fails on a copy of the routed netlist whose bypass takes
the raw pin (5,927 endpoints).

Fill errors and the ``STATUS`` clear
====================================

Both cases are handled by the design as it stood, and the directed part of
``test=errors`` shows it. For the fill error it fails three commands
resident on a fill whose first or last return fails, on either buffer, and
sweeps the acceptance of a hitting command from 8 cycles before to 7 after
the failed return: each command ends with ``res_error`` or fetches the
footprint again, and the failing return carries corrupted texels, so a
command that read them without the error would show a wrong sum. For the
``STATUS`` clear it places a new fill or format error at the clear's edge,
at the next edge and 12 edges later, and reads ``STATUS`` and ``irq``.

The tests were run on broken copies of the RTL in a scratch folder, with
these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Copy
     - Outcome
   * - A fill's error not kept for the commands that wait on it
       (``entry_error_q`` never set on completion)
     - the review cases and all three ``test=random`` runs fail (a result
       with error 0 and wrong sums)
   * - A candidate not taking the error of a fill that completes as it
       starts
     - the three ``test=random`` runs fail
   * - The hand-over of the error to a hit in the completion cycle
       (``dep_new_error``) forced to 0
     - every run passes
   * - The ``STATUS`` clear applied in both ``clk`` cycles of its
       ``aclk`` period
     - the review cases fail: a new error at the clear's edge is lost and
       ``irq`` stays 0 (the earlier ``test=errors`` did not catch this)
   * - The reset synchronizers with asynchronous assertion
     - ``test=reset_core``, ``test=reset_axi`` and ``test=reset_edges``
       fail (outputs change away from a clock edge)

The third copy is not caught. In that cycle the failing return also clears
the tag, so no command can hit it then, and an earlier failing return has
cleared it already: the term looks unreachable. This is reasoned, not
proved, and is listed in the README.
