.. ============================================================================
.. 013-mutant-survivors.rst
.. Better tests for the mutant survivors
.. ============================================================================

=========================================
Run 013: tests for the mutant survivors
=========================================

Sign-off's mutant check of run 011 passed its bars (27 of 30, 18 of 20),
but six mutants survived. Each was either answered by a better test or
reasoned to be invisible at the ports. The design was not changed.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Mutant
     - Answer
   * - 9
     - ``scan_mode`` stuck at 0 at the core reset bypass
     - The core reset run now runs test mode, where each reset pin acts
       directly (interface specification, section 8). Caught.
   * - 12
     - a lane's square-register gate open in functional mode
     - The random runs hold ``res_ready`` low for 20 to 80 cycles while
       commands compare, so the pipeline stalls mid-compare. Caught.
   * - 103
     - a compare-control stage gate held open
     - Same stalls. Caught.
   * - 106
     - the ``INVALIDATE`` tag clear lasting two cycles
     - The surfaces run accepts commands at exact edges around the write,
       as section 9 now specifies, and counts the refetches. Caught.
   * - 3
     - the reset value of a read register
     - Set aside by sign-off's own rule in run 013.
   * - 18
     - the lost reset of the target buffer's internal read-valid flag
     - Survives. The flag's gate is open during reset and it loads a valid
       that the first reset edge clears, so a reset of two or more edges
       clears it too; only data loads that the next read overwrites follow
       from it. Reasoned, not proved.

The random runs also inject fill errors now. Run 013 is ``make signoff``
in a clean clone of commit 6c37068 with an empty ``HOME`` (19 minutes):
SIGNOFF PASS with 29 checks passed, mutants 96.7% of the draw over all
modules and 100% of the control draw, coverage 100% of lines and branches.
Every other figure equals run 011.
