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

# ============================================================================
# Placement
# ============================================================================

# Each footprint's write registers stand in its own channel beside the
# wd_in pins that they drive
export WRITE_REGISTER_PLACE = 1

# The accumulators stand below the SRAMs' pin bands in the middle column, so
# that the result stage's 128 sums cross the reference half-1 SRAMs away
# from the read pins' escapes
export ACCUMULATOR_BELOW_PINS = 1

# ============================================================================
# Clock tree
# ============================================================================

# The tree is about 25 ps shallower than the 1.06 GHz part's, and a whole
# delay cell (about 40 ps) before a port register's gate or on aclk
# overshoots the mean latency that it aims at: the gates keep the latency
# nearest the mean, and a late aclk is trimmed by faster chain cells
export PORT_GATE_AIM       = nearest
export CLOCK_BALANCE_FINE  = 1

# ============================================================================
# Global routing
# ============================================================================

# The route may go on with gcell edges over at the reference channel's read
# band and inner face, from a few to about 25 by the draw (run 073);
# make grt-check reports them
export GRT_OVERFLOW_LIMIT = 40
