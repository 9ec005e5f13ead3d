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

Both cases are handled by the design as it stood. The directed bench test
``test=review_cases`` shows it, and fails on broken copies of the RTL (the
bench's own record of those runs is in the README's list of checks).
