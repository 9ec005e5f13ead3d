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

# M7 every 21.6 um left release 1.6's drop 0.0014% over its VSS share, so
# M7 stands every 10.8 um. The M6 straps over both buffers' inner SRAMs are
# cut at the read band as in the released parts.
#
# Its edges over at 0.05 stand in the channels' read columns, where each
# register's bank select takes two SRAMs from each side, and not at the
# SRAM faces. Three attempts at that line left edges over: the keep-out at
# the faces (2 at draw 8), the M6 straps cut 28 um into the channels over
# the read and rotate columns (3), and M2 counted over the slice columns
# at a reserve of 0.8 (132). Eight placement draws of this setting left 1
# to 15; draws 2, 3 and 4 (1, 2 and 2 edges) missed setup at the fill port
# or the views' port budgets (run 158). This draw passes every other check
# with 6, which signoff/pending lists, and the flow goes on with them, so
# make signoff stops at grt-check and the part is not signed off.
export PDN_M7_PITCH = 10.80
export GRID_M6_CLEAR = u_*_buffer.u_half1_*.u_ram
export GRT_FACE_KEEPOUT =
export PLACE_DRAW = 8
export GRT_OVERFLOW_LIMIT = 6

# Its port gates aim at the mean latency from below, as at its release
export PORT_GATE_AIM =

# The clk tree spans the deep part's larger die on long wires, whose delay
# scales less from SS to FF than the cells of aclk's chain, so a balance at
# SS alone left clk 24.8 ps after aclk at FF (run 149). The chain is built
# of LVT buffers, whose delay scales from SS to FF as 1.73 against RVT's
# 1.85 (BUFx4 at 20 ps and 11.5 fF), nearer to the tree's, and the routed
# balance judges each change by the larger gap of the two corners. The
# clock report reads FF's late arrival, which the SDC's derates put at
# 1.05 / 0.95 of the early arrival that the balance reads. At placement
# draw 8 the balance took 2 of 11 chain cells out, and the clock report
# read clk 3.1 ps before aclk at SS and 5.3 ps after it at FF (run 158).
export ACLK_DELAY_CELL         = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_FAST_CELL = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_ADD_CELLS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_CORNERS   = 1
export CLOCK_BALANCE_FF_SCALE  = 1.1053

# Spare groups at the released parts' 28-um pitch came to 2.01% of the deep
# layout's 37,527 cells (run 149), over the own target of 1% to 2%. At 32
# um a side 54 groups hold 648 spare cells, 1.71% of 37,830 at placement
# draw 8 (run 158).
export SPARE_PITCH = 32.0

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
