# ============================================================================
# flow.mk
# Layout flow: floorplan to GDS, and the CI check
# ============================================================================

include tools/tools.mk

FLOW_BUILD   ?= $(GRADE_BUILD)/flow
FLOW_NETLIST ?= $(GRADE_BUILD)/synth/baeza_bms.v
FLOW_SDC     ?= constraints/func.sdc
FLOW_THREADS ?= 8
FLOW_VIEWER  ?= openroad
FLOW_CORNERS := slow fast

FLOW_WORK    := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_WORK)/results
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_VARS    := $(FLOW_WORK)/objects/vars

# The stock flow scripts, with the project's configuration and folders.
# The netlist comes from synthesis, so the flow is told that its own
# synthesis results are up to date.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_WORK)/logs \
  REPORTS_DIR=$(FLOW_REPORTS) \
  OBJECTS_DIR=$(FLOW_WORK)/objects \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(FLOW_THREADS) \
  GRADE=$(GRADE) \
  PART=$(PART) \
  OPENROAD_EXE=$(PNR_EXE) \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Constraint, macro and supply check of a stage's database
define flow_check
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_REPORT=$(FLOW_REPORTS)/$(2)_design.txt \
	  $(PNR_EXE) -no_init -exit flow/check_place.tcl
endef

# Skew and insertion delay of each clock, one corner a session, on the
# stage's SPEF if the second argument is given
define flow_clocks
	for corner in $(FLOW_CORNERS); do \
	  FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	    FLOW_CORNER=$$corner FLOW_REPORT=$(FLOW_REPORTS)/$(1)_clocks_$$corner.txt \
	    $(if $(2),FLOW_SPEF=$(FLOW_RESULTS)/$(1)_$$corner.spef) \
	    $(PNR_EXE) -no_init -exit flow/clock_report.tcl || exit 1; \
	done
endef

# DEF from a stage's database, its picture with the given layers (and the
# power grid or not), and the floorplan check of that DEF
define flow_outputs
	FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
	  $(PNR_EXE) -no_init -exit flow/write_def.tcl
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_DEF=$(FLOW_RESULTS)/$(1).def FLOW_IMAGE=$(FLOW_REPORTS)/$(2).png \
	  FLOW_IMAGE_LAYERS="$(3)" FLOW_IMAGE_GRID=$(4) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -no_splash -exit flow/image.tcl
	python3 flow/check_floorplan.py --vars $(FLOW_VARS).sh --stage $(2) \
	  --report $(FLOW_REPORTS)/$(2)_check.txt $(FLOW_RESULTS)/$(1).def
endef

.PHONY: floorplan place cts grt flow-vars grt-report congestion-map route final flow-ci flow-clean

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) floorplan vars
	$(call flow_outputs,2_floorplan,floorplan,M4 M5 M9,1)

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) place vars
	$(call flow_check,3_place,place)
	$(call flow_outputs,3_place,place,M4 M5,0)

# Clock tree, then skew and insertion delay at each corner
cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) cts vars
	$(call flow_clocks,4_cts)
	$(call flow_outputs,4_cts,cts,M4 M5,0)

# Global routing alone, to judge a change before detailed routing
grt: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) grt vars

# The flow's settings as shell and Tcl files, for the reports below
flow-vars:
	$(FLOW_ORFS) vars

# A floorplan judged at global route: setup at placement with ideal clocks,
# gcell edges over at the plan's reserve, read-band use and the write
# registers. Runs after make grt, or on a grt that stopped on overflow.
GRT_PLAN_RESERVE ?= 0.10

grt-report: flow-vars
	FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb FLOW_DEF=$(FLOW_RESULTS)/4_cts.def \
	  $(PNR_EXE) -no_init -exit flow/write_def.tcl > $(FLOW_REPORTS)/grt_report.log 2>&1
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  FLOW_REPORT=$(FLOW_REPORTS)/placed_timing.txt \
	  $(PNR_EXE) -no_init -exit flow/placed_timing.tcl >> $(FLOW_REPORTS)/grt_report.log 2>&1
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb GRT_RESERVE=$(GRT_PLAN_RESERVE) \
	  FLOW_REPORT=$(FLOW_REPORTS)/grt_reserve.txt \
	  $(PNR_EXE) -no_init -exit flow/grt_reserve.tcl >> $(FLOW_REPORTS)/grt_report.log 2>&1
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_DEF=$(FLOW_RESULTS)/4_cts.def FLOW_REPORT=$(FLOW_REPORTS)/read_band_cts.txt \
	  $(FLOW_VIEWER) -no_init -no_splash -exit flow/read_band_report.tcl >> $(FLOW_REPORTS)/grt_report.log 2>&1
	python3 scripts/write_registers.py --vars $(FLOW_VARS).sh --report-only \
	  --report $(FLOW_REPORTS)/write_registers_cts.txt $(FLOW_RESULTS)/4_cts.def > /dev/null
	@grep -m 1 '^DIEAREA' $(FLOW_RESULTS)/4_cts.def
	@cat $(FLOW_REPORTS)/grt_overflow.txt $(FLOW_REPORTS)/grt_reserve.txt $(FLOW_REPORTS)/placed_timing.txt
	@grep -h "Total wirelength" $(FLOW_WORK)/logs/5_1_grt.log | tail -n 1
	@cat $(FLOW_REPORTS)/read_band_cts.txt
	@grep -E "^(ref|tgt|write_registers)" $(FLOW_REPORTS)/write_registers_cts.txt

# Gcell edges over capacity when the layers above M2 keep the plan's reserve
# of 0.10 instead of the flow's 0.05, routed once from the tree's database
# with the flow's layers and keep-outs. The plan aims at none; the count is
# a figure, and the target fails only when it cannot be read.
.PHONY: grt-reserve
grt-reserve: flow-vars
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/4_cts.odb GRT_RESERVE=$(GRT_PLAN_RESERVE) \
	  FLOW_REPORT=$(FLOW_REPORTS)/grt_reserve.txt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -no_init -exit flow/grt_reserve.tcl > $(FLOW_REPORTS)/grt_reserve.log 2>&1 \
	  || { tail -20 $(FLOW_REPORTS)/grt_reserve.log; exit 1; }
	@count=$$(sed -n 's/^gcell edges over capacity at reserve $(GRT_PLAN_RESERVE): \([0-9]*\)$$/\1/p' $(FLOW_REPORTS)/grt_reserve.txt); \
	  test -n "$$count" || { echo "grt-reserve: FAIL no count in $(FLOW_REPORTS)/grt_reserve.txt"; exit 1; }; \
	  echo "grt-reserve: $$count gcell edges over capacity at $(GRT_PLAN_RESERVE) (the plan's aim is none)"

# Track use of the global route, with the edges that overflow
congestion-map:
	python3 scripts/congestion_map.py --guide $(FLOW_RESULTS)/route.guide \
	  --def $(FLOW_RESULTS)/6_final.def --lef $(FLOW_HOME)/platforms/asap7/lef/$(GRADE_SRAM).lef \
	  $(if $(wildcard $(FLOW_REPORTS)/congestion_final.rpt),--overflow $(FLOW_REPORTS)/congestion_final.rpt) \
	  --reserve-m2 $$(sed -n 's/^export ROUTING_RESERVE_M2="\(.*\)"/\1/p' $(FLOW_VARS).sh) \
	  --reserve-upper $$(sed -n 's/^export ROUTING_RESERVE_UPPER="\(.*\)"/\1/p' $(FLOW_VARS).sh) \
	  --png $(FLOW_REPORTS)/congestion.png --summary $(FLOW_REPORTS)/congestion_map.txt

# Global and detailed routing with fill cells
route: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) route vars
	$(call flow_outputs,5_2_route,route,M2 M3 M4 M5 M6 M7,0)

# Final report with a SPEF per corner, the merged GDS and the picture
final: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) finish vars
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_REPORTS)/final.png \
	  FLOW_IMAGE_LAYERS="M1 M2 M3 M4 M5 M6 M7" FLOW_IMAGE_GRID=0 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -no_splash -exit flow/image.tcl

# ============================================================================
# Post-route checks
# ============================================================================

.PHONY: grt-check route-checks slice-report scan-shift vt-share utilization clock-report read-band reset-reach port-registers \
  spare-check spare-report spare-map write-registers tie-cells

route-checks: slice-report scan-shift vt-share utilization clock-report read-band reset-reach port-registers \
  spare-check spare-report write-registers tie-cells

# Global route at the flow's reserves: no gcell edge over capacity. A build
# of release 1.2's scripts writes no report, but its flow stopped on any
# overflow and says so in its log.
grt-check:
	@if ! test -f $(FLOW_REPORTS)/grt_overflow.txt && \
	    grep -q "^global_route_report: no gcell edge over capacity" $(FLOW_WORK)/logs/5_1_grt.log 2>/dev/null; then \
	  echo "grt-check: PASS no gcell edge over capacity (from the flow's log)"; \
	elif ! test -f $(FLOW_REPORTS)/grt_overflow.txt; then \
	  echo "grt-check: FAIL no global-route report"; exit 1; \
	elif grep -q "^gcell edges over capacity: 0$$" $(FLOW_REPORTS)/grt_overflow.txt; then \
	  echo "grt-check: PASS no gcell edge over capacity"; \
	else \
	  echo "grt-check: FAIL $$(cat $(FLOW_REPORTS)/grt_overflow.txt)"; exit 1; \
	fi

# Write registers of each footprint buffer outside its own channel, and
# the longest write net. Every part places them by script and allows none
# outside.
WRITE_REGISTER_LIMIT = --max-outside 0

write-registers:
	python3 scripts/write_registers.py --vars $(FLOW_VARS).sh $(WRITE_REGISTER_LIMIT) \
	  --report $(FLOW_REPORTS)/write_registers.txt $(FLOW_RESULTS)/6_final.def > /dev/null \
	  || { cat $(FLOW_REPORTS)/write_registers.txt; exit 1; }
	grep -E "^(ref|tgt|write_registers)" $(FLOW_REPORTS)/write_registers.txt

# Each metal revision tie cell within 5 um of its bit's gate
TIE_CELL_LIMIT = --max-distance 5

tie-cells:
	$(if $(GRADE_METAL_REVISION),python3 scripts/tie_cells.py --vars $(FLOW_VARS).sh $(TIE_CELL_LIMIT) \
	  --report $(FLOW_REPORTS)/tie_cells.txt $(FLOW_RESULTS)/6_final.def,@echo "tie-cells: this part has no metal revision field")

# Registers of the texel cache port, by distance from the south edge
PORT_REGISTER_REACH ?= 20.0
define flow_port_registers
	FLOW_VARS=$(FLOW_VARS).tcl PORT_DEF=$(1) PORT_SDC=$(abspath constraints/func.sdc) \
	  PORT_REGISTER_REACH=$(PORT_REGISTER_REACH) PORT_REPORT=$(2) \
	  $(FLOW_VIEWER) -no_init -no_splash -exit scripts/port_registers.tcl
endef

port-registers:
	$(call flow_port_registers,$(FLOW_RESULTS)/6_final.def,$(FLOW_REPORTS)/port_registers.txt) \
	  > $(FLOW_REPORTS)/port_registers.log 2>&1 || { cat $(FLOW_REPORTS)/port_registers.txt; exit 1; }
	cat $(FLOW_REPORTS)/port_registers.txt

# Timing endpoints of the reset pins in functional mode, on a netlist
REACH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
define flow_reset_reach
	FLOW_VARS=$(FLOW_VARS).tcl REACH_NETLIST=$(1) REACH_SDC=$(abspath constraints/func.sdc) \
	  REACH_REPORT=$(2) $(FLOW_VIEWER) -no_init -no_splash -exit flow/reset_reach.tcl
endef

reset-reach:
	$(call flow_reset_reach,$(REACH_NETLIST),$(FLOW_REPORTS)/reset_reach.txt) > $(FLOW_REPORTS)/reset_reach.log 2>&1 \
	  || { cat $(FLOW_REPORTS)/reset_reach.txt; exit 1; }
	cat $(FLOW_REPORTS)/reset_reach.txt

# Cell use of the read bands in the channels and the middle column
read-band:
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_DEF=$(FLOW_RESULTS)/5_2_route.def \
	  FLOW_REPORT=$(FLOW_REPORTS)/read_band.txt \
	  $(FLOW_VIEWER) -no_init -no_splash -exit flow/read_band_report.tcl
	cat $(FLOW_REPORTS)/read_band.txt

slice-report:
	python3 flow/slice_report.py --sites $(FLOW_RESULTS)/slice_sites.tsv \
	  --def $(FLOW_RESULTS)/6_final.def --report $(FLOW_REPORTS)/slice_final.txt

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --work $(FLOW_WORK)/scan_shift --sram $(GRADE_SRAM) \
	  --command '$(SIM_RUN) -f {filelist} --top {top}'

vt-share:
	python3 scripts/check_vt_share.py $(FLOW_RESULTS)/6_final.def --report $(FLOW_REPORTS)/vt_share.txt

# Utilization of the routed design before fill cells
utilization:
	FLOW_ODB=$(FLOW_RESULTS)/5_2_route.odb FLOW_DEF=$(FLOW_RESULTS)/5_2_route.def \
	  $(PNR_EXE) -no_init -exit flow/write_def.tcl
	python3 flow/check_floorplan.py --vars $(FLOW_VARS).sh --stage route \
	  --report $(FLOW_REPORTS)/route_check.txt $(FLOW_RESULTS)/5_2_route.def

clock-report:
	$(call flow_clocks,6_final,spef)

# Spare groups: complete, tied, open, covering every logic region, 1 to 2%
# of the placed cells
SPARE_USED ?=
spare-check:
	python3 scripts/spare_cells.py check --vars $(FLOW_VARS).sh $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  --report $(FLOW_REPORTS)/spare_check.txt $(FLOW_RESULTS)/6_final.def

# Spares by kind and region, with area and leakage at SS, and with their
# workload power if SPARE_POWER names the instances.tsv of a sign-off power
# check of the same layout
SPARE_POWER ?=
spare-report:
	python3 scripts/spare_cells.py report --vars $(FLOW_VARS).sh $(if $(SPARE_POWER),--power $(SPARE_POWER)) \
	  --report $(FLOW_REPORTS)/spare_cells.txt $(FLOW_RESULTS)/6_final.def

# Picture of the spare groups for the integration notes
spare-map:
	python3 scripts/spare_map.py --vars $(FLOW_VARS).sh --png doc/images/spare_map.png $(FLOW_RESULTS)/6_final.def

# ============================================================================
# CI
# ============================================================================

# Through global placement, with the constraint, macro and supply checks
flow-ci: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb vars
	$(call flow_check,3_3_place_gp,global_place)
	$(call flow_outputs,3_3_place_gp,global_place,M4 M5,0)

# Placed netlist against the RTL in functional mode. The RTL ties scan_out
# low where the netlist drives it from the chains, so it is taken off both
# sides, and scan_en is held low.
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
PLACED_EQUIV   := $(FLOW_WORK)/equiv_placed

define placed_proof
	$(EQUIV_RUN) --top $(TOP) --netlist $(1) --work $(2) --clock clk --clock aclk \
	  --hold scan_en=0 --remove-port scan_out \
	  $(foreach define,$(RTL_DEFINES),--define $(define)) \
	  --budget $(EQUIV_BUDGET_S) --threads $(SYNTH_THREADS) $(3) $(RTL_FILES)
endef

# Netlist of the placed database, written to the given file
define placed_write
	@test -f $(FLOW_RESULTS)/3_3_place_gp.odb || { echo "$@: FAIL, no $(FLOW_RESULTS)/3_3_place_gp.odb (make flow-ci)"; exit 1; }
	FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_VERILOG=$(1) \
	  $(PNR_EXE) -no_init -exit scripts/write_netlist.tcl > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }
endef

.PHONY: equiv-placed equiv-placed-selftest

equiv-placed:
	$(call placed_write,$(PLACED_NETLIST))
	$(call placed_proof,$(PLACED_NETLIST),$(PLACED_EQUIV))

# Broken copies of the placed netlist, one fault each. The proof of each
# must fail at the output bit that the broken flop drives. The netlist is
# written again into the self-test's own folder, so that CI can run the
# self-test beside the proof.
PLACED_SELFTEST := $(FLOW_WORK)/equiv_placed_selftest

define placed_bad
	python3 scripts/break_netlist.py --case $(1) $(2) $(PLACED_SELFTEST)/placed.v $(PLACED_SELFTEST)/$(1).v
	$(call placed_proof,$(PLACED_SELFTEST)/$(1).v,$(PLACED_SELFTEST)/$(1),--expect-fail '$(3)') \
	  > $(PLACED_SELFTEST)/$(1).log 2>&1 || { tail -n 5 $(PLACED_SELFTEST)/$(1).log; exit 1; }
	grep '^equiv: ' $(PLACED_SELFTEST)/$(1).log
endef

equiv-placed-selftest:
	rm -rf $(PLACED_SELFTEST)
	mkdir -p $(PLACED_SELFTEST)
	$(call placed_write,$(PLACED_SELFTEST)/placed.v)
	$(call placed_bad,d_wrong,--register 'u_result.out_tag_q[3]' --other 'u_result.out_tag_q[4]',res_tag[3])
	$(call placed_bad,se_high,--register 'u_axi_regs.rdata_q[4]',s_axi_rdata[4])
	$(call placed_bad,se_wrong,--register 'u_result.out_sum_q[70]' --net scan_mode,res_sum[70])
	@echo "equiv-placed-selftest: PASS, the proof failed on every broken netlist at its expected point"

# A new netlist or SDC starts the flow again from the top
FLOW_STAMP := $(FLOW_WORK).inputs

# The ECO stage runs on a finished build and is no input of it
$(FLOW_STAMP): FORCE | $(FLOW_NETLIST)
	@python3 scripts/stamp.py $@ $(FLOW_NETLIST) $(FLOW_SDC) $(sort $(filter-out flow/eco.tcl,$(wildcard flow/*.tcl flow/*.py flow/*.mk))) tools/tools.mk tools/routed_repair.tcl tools/repair_settings.tcl $(if $(GRADE),flow/grades/$(GRADE).mk) $(if $(PART),flow/parts/$(PART).mk) =$(CLK_PERIOD_PS)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMP)
	@test -n "$(PNR_EXE)" || { echo "No place-and-route binary: PNR_EXE is empty"; exit 1; }
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

flow-clean:
	rm -rf $(FLOW_WORK)

include mk/views.mk
