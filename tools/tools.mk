# ============================================================================
# tools.mk
# Tool commands and their settings, by step
# ============================================================================

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_CMD    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH_CMD) $(SYNTH_SCRIPT)

# Cells, area, the clock estimate and the self-check, from the log
SYNTH_SUMMARY = grep -E 'FLOW-04[0-6]|PROOF-001'

# Slow corner, RVT and LVT; the SRAM comes last, as the first file sets the
# time unit. The equivalence check reads the same list.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS  := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
                $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
              $(ASAP7_NLDM)/$(GRADE_SRAM).lib
export SYNTH_LIBS

# The part's SRAM and the defines of its design file
export SYNTH_SRAM    := $(GRADE_SRAM)
export SYNTH_DEFINES = $(RTL_DEFINES)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_CMD := eqcheck
EQUIV_RUN  = python3 tools/equiv.py

# Wall-clock budget of one proof, in seconds
EQUIV_BUDGET_S := 1800

# ============================================================================
# Place and route
# ============================================================================

# Takes OpenROAD's command line and Tcl, so the flow runs it as OPENROAD_EXE
PNR_CMD := laypnr
PNR_EXE := $(shell command -v $(PNR_CMD))

# The placer's option that takes the flow's PLACE_DRAW
export PLACE_DRAW_OPTION := -random_seed

# Settings of the timing repairs, sourced by the flow's repair steps
export REPAIR_SETTINGS_TCL := $(abspath tools/repair_settings.tcl)

# Timing repair on the routed design, as a hook after detailed routing
export POST_DETAIL_ROUTE_TCL := $(abspath tools/routed_repair.tcl)

# ============================================================================
# Simulation
# ============================================================================

SIM_CMD := poppy
SIM_RUN  = $(SIM_CMD) sim
