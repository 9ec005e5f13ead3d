.. ============================================================================
.. 023-clean-signoff.rst
.. Clean rebuild and sign-off after the second review
.. ============================================================================

===============================================
Run 023: clean sign-off after the second review
===============================================

``make signoff`` ran in a fresh clone of commit 3abb424 with an empty HOME
(20 minutes 48 seconds at 8 layout threads). It rebuilt the block to GDS
and the views, ran the project's own checks (slice report, scan shift
through all 8 chains, VT share, utilization, clock report, read-band use,
reset reach, the self-test of each, the four-state reset check and the
model) and the whole sign-off. The flow's timing summary equals that of
run 022 line for line, and the record check found every main figure
within 2% of ``runs/signoff.csv``.

.. code-block:: none

   PASS  bench        16 of 16 items passed, 172 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  crossings    3 of 3 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  clocks       16 of 16 items passed, 866 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS baeza_bms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The reset reach check on the routed netlist:

.. code-block:: none

   rst_n         1 endpoints  pass
     reaches  u_core_reset.stage1_n$_DFF_P_/D
     stops at u_core_reset.u_bypass/A2
