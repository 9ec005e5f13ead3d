.. ============================================================================
.. 130-metal-change-release.rst
.. A metal change of revision C's release layout, checked by sign-off
.. ============================================================================

===========================================================
Run 130: metal revision bit 0 on the release 1.7 layout
===========================================================

In the clone of run 119 at the release commit c7dd119, ``make eco``
started from the 1.06 GHz part's revision C layout, matched it to its
release 1.7 digest, and applied ``eco/metal_revision_bit0.eco``: the B
input of ``u_axi_regs.u_metal_revision.g_bit[0].u_gate`` moved from its
tie-low net to its tie-high cell's net. ``make eco-synth`` synthesized the
RTL with ``BMS_METAL_REVISION`` 1, and ``signoff run
signoff/baeza_bms_eco.toml --only frozen,equiv,rtl`` judged the result.

.. code-block:: text

   nets   2 with changed pins, their wires taken out: _25113_ {u_axi_regs.u_metal_revision.g_bit\[0\].tie_low}
   length _25113_                                     32.89 um
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  frozen       4 of 4 items passed, 129 s
   PASS  rtl          6 of 6 items passed, 170 s

The frozen check found 0 changes in base layers, pins, pin order and
outline, with 0 cells added, removed, resized or moved and 2 nets
rerouted. The new net from the tie-high cell is 32.9 um long. The rest of
sign-off, the views and the own checks were not run on the changed layout.
