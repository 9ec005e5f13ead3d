# ============================================================================
# config.mk
# Flow settings of the baeza_bms block
# ============================================================================

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

export DESIGN_NAME     = baeza_bms
export DESIGN_NICKNAME = baeza_bms
export PLATFORM        = asap7

# ============================================================================
# Inputs
# ============================================================================

export FLOW_NETLIST        ?= $(PROJECT_ROOT)/build/baeza_bms/synth/baeza_bms.v
export FLOW_SDC            ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(FLOW_SDC)

# The SDC leaves scan_en free under this, so that repair also sees the
# scan enable tree and the shift paths.
export SCAN_ENABLE_FREE     = 1

# The flavours of synthesis. The first gives taps, ties, fillers and hold
# buffers.
export ASAP7_USE_VT        ?= RVT LVT

export SRAM_MASTER          = fakeram7_64x256
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# ============================================================================
# Corners
# ============================================================================

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# The outline followed the netlist until RTL freeze. The frozen outline of
# run 010, sized from 3,379 um2 of cells and 12,449 um2 of SRAMs at 50%,
# is kept here and the script takes it as given.
export OUTLINE_UTILIZATION  = 0.50
export OUTLINE_ASPECT       = 1.30
export OUTLINE_MARGIN       = 2.16
export DIE_AREA            ?= 0 0 208.170 160.110
export CORE_AREA           ?= 2.160 2.160 206.010 157.950

# The locked limits that the floorplan check judges the outline by
export OUTLINE_LIMITS      ?= $(PROJECT_ROOT)/signoff/baeza_bms.limits.toml

# Taps, repair and the clock tree add about ten points; a missed clock adds
# more, which the floorplan check then reports.
export UTILIZATION_MAX      = 0.65

# SRAM columns
export SRAM_PIN_HALO        = 1.0
export SRAM_SIDE_HALO       = 0.54
export SRAM_STACK_GAP       = 0.072
export CHANNEL_WIDTH_MIN    = 22.0
export MIDDLE_WIDTH_MIN     = 18.0
export SOUTH_BAND_SHARE     = 0.40

# West pins run on M4, north and south pins on M5
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5

# Revision C keeps the pins of the part's release, layer, shape and place
export PINS_DEF            ?= $(PROJECT_ROOT)/signoff/frozen/baeza_bms_1.1.def

export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl

# The metal revision field's cells and decode net are kept for metal changes
export KEEP_CELL_PATTERNS  ?= u_axi_regs.u_metal_revision.*
export KEEP_NET_PATTERNS   ?= u_axi_regs.id_select u_axi_regs.u_metal_revision.*.tie_*
export FOOTPRINT_TCL        = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO     = 0 0
export TAPCELL_TCL          = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_SCRIPTS)/post_pdn.tcl
export CHECK_SUPPLY_TCL     = $(FLOW_SCRIPTS)/check_supply.tcl
export GRID_TRIM_TCL        = $(FLOW_SCRIPTS)/grid_trim.tcl

# The clock gates at the SRAM faces drew the drop over each part's share
# through M6 and M5 from M7 straps 21.6 um apart, and M6 across the
# reference buffer's inner SRAMs is full over the read band, where the
# grid's straps take a fifth of its tracks (plan, section 14.3). The cut
# reaches 1.5 um past each face, since a strap end in the gcell at the face
# still takes its tracks (plan, section 15.4).
export PDN_M7_PITCH        ?= 10.80
export GRID_M6_CLEAR       ?= u_ref_buffer.u_half1_*.u_ram
export GRID_M6_CLEAR_MARGIN ?= 1.5

# Scan flops are swapped in once the netlist is in the floorplan.
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.55
export ROUTE_LOWEST_LAYER    = M2
export ROUTE_HIGHEST_LAYER   = M7
export MIN_ROUTING_LAYER     = $(ROUTE_LOWEST_LAYER)
export MAX_ROUTING_LAYER     = $(ROUTE_HIGHEST_LAYER)

# Slice registers are placed and fixed before the rest, and the chains
# are stitched by location after global placement.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/slice_place.tcl

# Each read and rotate register keeps a gap beside it for its select cell,
# which the slice placement puts there. The rotate column is half again as
# tall as the read band, between the write bands of the faces.
export SLICE_READ_GAP        = 0.54
export SLICE_ROTATE_GAP      = 0.54
export SLICE_ROTATE_SPAN    ?= 1.5
export SLICE_ROTATE_OFFSET  ?= 0

# Each footprint's write registers stand in bit order in its own channel
# beside the wd_in pins that they drive, with this gap beside each
export WRITE_REGISTER_PLACE  = 1
export SLICE_WRITE_GAP       = 0.54
export WRITE_REGISTER_SOUTH ?=
export WRITE_REGISTER_SOUTH_ROW ?= 10

# The accumulators stand below the SRAMs' pin bands in the middle column, so
# that the result stage's sums cross the reference inner SRAMs away from
# the read pins
export ACCUMULATOR_BELOW_PINS = 1

# The texel cache port's registers are held in a band along the south
# edge, 2 um inside the 20 um that the port check allows.
export PORT_BAND_TCL         = $(FLOW_SCRIPTS)/port_band.tcl
export PORT_BAND_HEIGHT      = 18.0

# Select cells are freed and the chains stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

export SCAN_STITCH_TCL       = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Each metal revision bit's tie cells go beside its AND gate, within the
# 5 um that make tie-cells allows, so that a metal change routes no long net
export TIE_CELL_PLACE        = 1
export TIE_CELLS_TCL         = $(FLOW_SCRIPTS)/tie_cells.tcl
export TIE_CELL_DRAW        ?= 1

# Spare groups go into free sites of the routed and repaired design, ahead
# of fill, so that the placement, clock tree and routes of release 1.1, and
# with them the views' port timing, stay as they were
export SPARE_CELLS_TCL       = $(FLOW_SCRIPTS)/spare_cells.tcl

# Spare groups for metal-only changes, one in each tile of at most
# SPARE_PITCH um a side over every logic region, each MASTER:COUNT in the
# free sites nearest the tile's aim, with its own tie cell. NAND2, NOR2 and
# the inverter come twice, as most small fixes need them. The flip-flop and
# clock gate are those of the scan netlist.
export SPARE_PITCH           = 28.0
export SPARE_GROUP           = NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 \
                               BUFx2_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:1 \
                               XOR2x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1 ICGx2_ASAP7_75t_R:1
export SPARE_TIE             = $(TIELO_CELL_AND_PORT)

# ============================================================================
# Clock tree
# ============================================================================

# The SRAM gates are hung on the register tree after it is built, so that
# the SRAM clocks arrive early enough for hold at the SRAM inputs. Times are
# in ps at the slow corner.
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_prepare.tcl
export SRAM_CLOCK_ADVANCE      = 60
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_BALANCE_MAX_CELLS = 12
export CLOCK_DELAY_CELL        = BUFx4_ASAP7_75t_R
# The aclk root's chain (post_cts.tcl), which a part may build of cells
# that scale between the corners more like the clk tree
export ACLK_DELAY_CELL         = $(CLOCK_DELAY_CELL)
export CLOCK_BALANCE_ADD_CELLS ?= BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R $(CLOCK_DELAY_CELL)
export CLOCK_BALANCE_FAST_CELL ?= BUFx2_ASAP7_75t_R
export RESET_DELAY_CELLS       = 3

# A whole delay cell before a port register's gate overshoots the mean
# latency by up to 35 ps, more than the branch was ahead, so the gates keep
# the latency nearest the mean, and a late aclk is trimmed by faster chain
# cells
export PORT_GATE_AIM           = nearest
export CLOCK_BALANCE_FINE      = 1

# Port budgets count from the built tree, so the SDC is read again after
# the tree and timing is repaired there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold is repaired at both corners with a margin for the extracted wires
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing
# ============================================================================

export ROUTE_LOWEST_CLOCK_LAYER = M4
export MIN_CLK_ROUTING_LAYER  = $(ROUTE_LOWEST_CLOCK_LAYER)
export ROUTE_LAYERS_TCL       = $(FLOW_SCRIPTS)/global_route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(ROUTE_LAYERS_TCL)
export ROUTING_RESERVE_M2     = 0.18
export ROUTING_RESERVE_UPPER  = 0.05
export ROUTING_RESERVE_SLICE  = 1.0

# The overflow at the read bands still falls after the stock 30 rounds
export ROUTE_ARGS             = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export GLOBAL_ROUTE_ARGS      = $(ROUTE_ARGS)
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_report.tcl

# Each part's layout is a draw of global placement (the placer's start,
# PLACE_DRAW, empty for its own) and of the tie cells' places
# (TIE_CELL_DRAW), chosen for the fewest gcell edges over at 0.05 (run
# 147).
export PLACE_DRAW            ?= 1
export GLOBAL_PLACEMENT_ARGS  = $(if $(PLACE_DRAW),$(PLACE_DRAW_OPTION) $(PLACE_DRAW))

# The line of M6 across the reference inner SRAMs' read band is at
# capacity (plan, section 15.4). In the gcell column at their pin face,
# a third of the M6 wires were hops from wires to the face's pins that ran
# up or down over the SRAM just inside the face. Those wires keep to the
# channel over the read band (GRT_FACE_KEEPOUT, global_route_layers.tcl).
# At placement draw 1, 2 um left 3 edges over at 0.05 and 4 um none; 4 um
# left 1 and 24 at draws 2 and 3, whose edges stood in the channel and at
# the target buffer's face (run 158). The flow stops on any edge over.
export GRT_FACE_KEEPOUT      ?= 4.0
export GRT_FACE_SRAMS        ?= u_ref_buffer.u_half1_*.u_ram
export GRT_OVERFLOW_LIMIT     = 0

# The stock repair after global routing resizes every cell for setup and
# then buffers over a thousand hold ends, and its incremental reroute
# leaves the read bands over capacity. Timing is repaired after the tree
# and on the routed design instead, so detailed routing follows the first
# global route, which ends without overflow.
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR    = 1

# Repair on the routed and extracted design (tools.mk names the hook). The
# setup margin covers the extraction and the detailed routing of the repair,
# the hold margin the fill and the wires that it adds. Each part's hold
# margin is its aim at FF plus what its own layout lost below the margin
# (3.2 ps at 10 ps in draw 0 here; none in the grade, 3.7 ps in the
# compact part).
export ROUTED_SETUP_MARGIN    = 20
export ROUTED_HOLD_MARGIN     = 11
export ROUTED_CLOCK_SKEW      = 40
export ROUTED_CLOCK_BALANCE_TCL = $(FLOW_SCRIPTS)/routed_clock_balance.tcl
export ROUTED_CLEANUP_TCL     = $(FLOW_SCRIPTS)/routed_cleanup.tcl

# Hold buffers of the repair after the tree become delay cells in place,
# but for the last buffer on a net into an SRAM pin, which a delay cell
# drives too slowly across the channel
export ROUTED_HOLD_CELLS_TCL  = $(FLOW_SCRIPTS)/routed_hold_cells.tcl
export HOLD_CELLS_KEEP_AT_MACROS = 1

# ============================================================================
# Reports
# ============================================================================

# Setup and hold by clock and corner after each stage from the tree on
export TIMING_SUMMARY_TCL    = $(FLOW_SCRIPTS)/timing_summary.tcl

export LAYER_RC_TCL          = $(FLOW_SCRIPTS)/layer_rc.tcl
export PRE_FINAL_REPORT_TCL  = $(LAYER_RC_TCL)
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl

# ============================================================================
# Speed grade
# ============================================================================

# The 1.20 GHz grade's own settings, over the ones above
ifneq ($(GRADE),)
include $(FLOW_SCRIPTS)/grades/$(GRADE).mk
endif

# ============================================================================
# Outline
# ============================================================================

# The compact part's outline and placement settings, over the ones above
ifneq ($(PART),)
include $(FLOW_SCRIPTS)/parts/$(PART).mk
endif
