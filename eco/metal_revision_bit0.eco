# ============================================================================
# metal_revision_bit0.eco
# Metal revision 0x01: bit 0 of the field set
# ============================================================================

# The bit's gate takes its B input from its own tie-high cell in place of
# its tie-low cell. Both cells stay placed, so no spare is taken and the
# tie-low cell is left driving nothing.
reconnect u_axi_regs.u_metal_revision.g_bit[0].u_gate/B u_axi_regs.u_metal_revision.g_bit[0].u_tie_high/H
