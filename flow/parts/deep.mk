# ============================================================================
# deep.mk
# Flow settings of the deep-buffer part
# ============================================================================

# The 1.06 GHz part's clocks, columns, pins, power grid and flow around
# eight 256-word SRAMs, in an outline of its own

export SRAM_MASTER    = fakeram7_256x256
export OUTLINE_LIMITS = $(PROJECT_ROOT)/signoff/baeza_bms_deep.limits.toml

# ============================================================================
# Outline
# ============================================================================

# Frozen at RTL freeze: the outline script's size for the frozen netlist's
# 4,185.4 um2 of cells and the SRAMs at 49.9%, aspect 1.3001
export DIE_AREA  = 0 0 267.840 206.010
export CORE_AREA = 2.160 2.160 265.680 203.850

# Its pins are placed by script, as at its release
export PINS_DEF  =

# ============================================================================
# Columns
# ============================================================================

# Each column is one even SRAM above one flipped odd SRAM, 168.07 um tall,
# with the read pins of both in a 73.7-um band at mid-height and a write
# band of 36.8 um above and below it
export CHANNEL_WIDTH_SHARE = 22.0
export MIDDLE_WIDTH_SHARE  = 18.0

# ============================================================================
# Placement
# ============================================================================

# Each footprint's write registers stand in its own channel beside the
# wd_in pins that they drive
export WRITE_REGISTER_PLACE = 1

# The read band is three times as tall as in the 64-word SRAMs, so the
# rotate column keeps to it and clears the write registers above and below
export SLICE_ROTATE_SPAN = 1.0

# Every return bit feeds both footprints' write registers, so the texel
# cache pins and the port band stand between the channels' centre lines
export FILL_PINS_BETWEEN_CHANNELS = 1

# The accumulators stand below the pin bands in the middle column, so that
# the result stage's 128 sums reach the west pins under the reference
# columns and do not cross its read column
export ACCUMULATOR_BELOW_PINS = 1

# The command and scan pins stand above the read band and the result pins
# below it, so that no port net crosses the reference channel's read column
export WEST_PINS_CLEAR_READ_BAND = 1

# Cells take 14% of the free area. At the released target density the
# placer packs the read and rotate logic around the reference read column,
# where the rd_out wires of both faces already fill the horizontal tracks.
export PLACE_DENSITY = 0.40

# The read column holds two registers a row, against more than five in the
# 64-word SRAM's band, so the wires of its selects and rotate muxes meet in
# a column under 4 um wide. A wider gap beside each register spreads them.
export SLICE_READ_GAP = 1.62

# ============================================================================
# Routed repair
# ============================================================================

# The last hold buffer on a write net drives both SRAMs' wd_in pins across
# the 46-um channel, which a delay cell does at 0.326 ns against the 0.32-ns
# slew limit, so those buffers stay buffers
export HOLD_CELLS_KEEP_AT_MACROS = 1

# No metal revision field, so no tie cells to place
export ROUTED_HOLD_MARGIN = 8
export TIE_CELL_PLACE = 0

# M7 every 21.6 um left release 1.6's drop 0.0014% over its share on VSS.
# At 10.8 um both buffers' channels overflowed at the read band, so the M6
# straps over both buffers' inner SRAMs are cut there as in the released
# parts. Of nine placement draws none routed with no edge over at 0.05.
# This one leaves one, which signoff/pending lists, and its views fit the
# port budgets, which draws 4 and 7, also with one, missed by 9.6 and 6.1
# ps at the fill return's inputs (run 147).
export PDN_M7_PITCH = 10.80
export GRID_M6_CLEAR = u_*_buffer.u_half1_*.u_ram
export PLACE_DRAW = 8
export GRT_OVERFLOW_LIMIT = 1

# Its port gates aim at the mean latency from below, as at its release
export PORT_GATE_AIM =

# A late aclk is trimmed by faster chain cells, about 8 ps each, where one
# whole delay cell (about 36 ps) is more than twice the gap
export CLOCK_BALANCE_FINE = 1

# The port registers' clock branches run along the edges on long wires, so
# at FF they come about 40 ps later against the mean latency than at SS, and
# the hold repair delays their input paths for FF with cells that cost 2.5
# times as much at SS. The views count the inputs from the clock pins'
# balanced insertion delay, 13 to 27 ps above the mean at SS, so those
# paths take out the hold cells that FF does not need.
export ROUTED_PORT_TRIM_TCL   = $(FLOW_SCRIPTS)/routed_port_trim.tcl
export PORT_TRIM_SETUP        = 45
export PORT_TRIM_HOLD_MARGIN  = 6
export PORT_TRIM_PASSES       = 3

# Its shift-mode hold from aresetn into the response enable's first stage
# on clk fell 17.0 ps short at FF with the tree step's delay cells, which
# are swapped for hold cells of the same footprint on the routed design
export ROUTED_RESET_DELAY_TCL  = $(FLOW_SCRIPTS)/routed_reset_delay.tcl
export ROUTED_RESET_DELAY_CELL = HB4xp67_ASAP7_75t_R
