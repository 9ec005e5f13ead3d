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

# Of ten placement draws at tie cell draw 5 and nine tie cell draws at the
# placer's own start, two routed with no edge over at 0.05, and this one
# had the better setup and hold (run 147)
export PLACE_DRAW = 6
export TIE_CELL_DRAW = 5

# Release 1.9's layout of the grade routed with no edge over without
# the keep-out at the pin faces (flow/config.mk), and release 1.10 keeps it
export GRT_FACE_KEEPOUT =

# Its shift-mode hold from aresetn into the response enable's first stage
# on clk fell 3.9 ps short at FF with the tree step's delay cells, which
# are swapped for hold cells of the same footprint on the routed design
export ROUTED_RESET_DELAY_TCL  = $(FLOW_SCRIPTS)/routed_reset_delay.tcl
export ROUTED_RESET_DELAY_CELL = HB4xp67_ASAP7_75t_R
