# ============================================================================
# fast.mk
# Flow settings of the 1.20 GHz speed grade
# ============================================================================

# ============================================================================
# Scan enable
# ============================================================================

# The free scan enable is timed from the clock edge in the flow (see the
# functional SDC), as at 833 ps its functional budget would leave the clock
# gates' SE pins 100 to 190 ps short, which no mode asks for
export SCAN_ENABLE_INPUT_PS = 0

# ============================================================================
# Routed repair
# ============================================================================

# Hold at FF ended at the margin with nothing lost after the repair
export ROUTED_HOLD_MARGIN = 8

# ============================================================================
# Global routing
# ============================================================================

# Of ten placement draws at tie cell draw 5 and seven tie cell draws at the
# placer's own start, two routed with no edge over at 0.05, and this one
# had the better setup and hold (run 147)
export PLACE_DRAW = 6
export TIE_CELL_DRAW = 5
export GRT_OVERFLOW_LIMIT = 0
