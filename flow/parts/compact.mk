# ============================================================================
# compact.mk
# Flow settings of the compact part
# ============================================================================

# The 1.06 GHz part's netlist, clocks, columns, pins, power grid and flow in
# a lower outline of the same width, with wider channels and the changes
# below

# ============================================================================
# Outline
# ============================================================================

# 458 rows of core under the released width: 26,641.6 um2 of die at an
# aspect of 1.627, against at most 26,664 um2 and 1.3 to 1.7
export DIE_AREA         = 0 0 208.170 127.980
export CORE_AREA        = 2.160 2.160 206.010 125.820
export OUTLINE_LIMITS   = $(PROJECT_ROOT)/signoff/baeza_bms_compact.limits.toml
export PINS_DEF         = $(PROJECT_ROOT)/signoff/frozen/baeza_bms_compact_1.4.def

# The SRAMs take 49.4% of the core, so the cells start at 64.6% and the
# tree and repairs take the utilization near 67%
export UTILIZATION_MAX  = 0.75

# ============================================================================
# Columns
# ============================================================================

# The middle column keeps about its least width (18 um) and the channels
# take the rest, about 26.4 um each, since their read bands are the
# fullest places of the die. The least widths stay those of the plan.
export CHANNEL_WIDTH_SHARE = 26.4
export MIDDLE_WIDTH_SHARE  = 18.0

# Write registers, accumulators, port gates and global routing take the
# released parts' settings (flow/config.mk).

# ============================================================================
# Routed repair
# ============================================================================

# Hold at FF ended 3.7 ps below the 8-ps margin, and its aim is +6.8 ps
export ROUTED_HOLD_MARGIN = 11

# ============================================================================
# Global routing
# ============================================================================

# Of ten placement draws at tie cell draw 9, this one alone routed with no
# edge over at 0.05 (run 147)
export PLACE_DRAW = 7
export TIE_CELL_DRAW = 9

# Release 1.9's layout of the compact part routed with no edge over without
# the keep-out at the pin faces (flow/config.mk), and release 1.10 keeps it
export GRT_FACE_KEEPOUT =
