# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_DIR := $(GRADE_BUILD)/views
VIEWS_SDC := $(VIEWS_DIR)/baeza_bms_views.sdc

# Liberty corner names of the flow corners
VIEW_CORNER_slow := ss
VIEW_CORNER_fast := ff

VIEWS_FINAL := $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds 6_final.def 6_final.v \
                 $(foreach corner,$(FLOW_CORNERS),6_final_$(corner).spef))

.PHONY: views views-check

# The views, with the slice placement script and its report on the routed
# layout, then their read-back
views: $(VIEWS_FINAL) slice-report
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/baeza_bms.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/baeza_bms.v
	$(foreach corner,$(FLOW_CORNERS), \
	  cp $(FLOW_RESULTS)/6_final_$(corner).spef $(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).spef;)
	{ echo 'set ::CLK_PERIOD_PS $(CLK_PERIOD_PS)'; cat constraints/func.sdc; } > $(VIEWS_DIR)/func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/
	grep -v '^set_driving_cell' $(VIEWS_DIR)/func.sdc > $(VIEWS_SDC)
	@! grep -q 'set_driving_cell' $(VIEWS_SDC)
	$(foreach corner,$(FLOW_CORNERS), \
	  FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=$(corner) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS_SDC) VIEW_SPEF=$(FLOW_RESULTS)/6_final_$(corner).spef \
	    VIEW_LIBRARY=baeza_bms_$(VIEW_CORNER_$(corner)) VIEW_LIB=$(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).lib \
	    $(if $(filter slow,$(corner)),VIEW_LEF=$(VIEWS_DIR)/baeza_bms.lef) \
	    $(PNR_EXE) -no_init -exit flow/write_views.tcl > $(VIEWS_DIR)/write_views_$(corner).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/write_views_$(corner).log; exit 1; };)
	cp flow/slice_place.tcl flow/port_band.tcl $(FLOW_RESULTS)/slice_sites.tsv $(VIEWS_DIR)/
	cp $(FLOW_REPORTS)/slice_final.txt $(VIEWS_DIR)/slice_report.txt
	cd $(VIEWS_DIR) && ls -l baeza_bms.gds baeza_bms.lef baeza_bms_ss.lib baeza_bms_ff.lib baeza_bms.v \
	  baeza_bms_ss.spef baeza_bms_ff.spef func.sdc shift.sdc baeza_bms_views.sdc \
	  slice_place.tcl port_band.tcl slice_sites.tsv slice_report.txt
	$(MAKE) --no-print-directory views-check
	$(if $(VIEWS_NO_COMPARE),,$(MAKE) --no-print-directory views-lef)

# ============================================================================
# Read-back
# ============================================================================

# The views as the SoC reads them, each in a fresh session: the LEF in the
# layout tool, and each Liberty view, netlist and SPEF in the timer
VIEWS_TIMER := sta
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_WRAPPER_TOP := views_top
VIEWS_INSTANCE := u_block

views-check:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	FLOW_VARS=$(FLOW_VARS).tcl VIEW_LEF=$(VIEWS_DIR)/baeza_bms.lef VIEW_PINS=$(VIEWS_CHECK)/pins.tsv \
	  $(PNR_EXE) -no_init -exit scripts/view_pins.tcl > $(VIEWS_CHECK)/pins.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK)/pins.log; exit 1; }
	python3 scripts/check_views.py pins --pins $(VIEWS_CHECK)/pins.tsv --netlist $(VIEWS_DIR)/baeza_bms.v \
	  --module $(TOP) --report $(VIEWS_CHECK)/pins.txt
	python3 scripts/check_views.py wrapper --netlist $(VIEWS_DIR)/baeza_bms.v --module $(TOP) \
	  --top $(VIEWS_WRAPPER_TOP) --instance $(VIEWS_INSTANCE) --out $(VIEWS_CHECK)/wrapper.v
	$(foreach corner,$(FLOW_CORNERS), \
	  mkdir -p $(VIEWS_CHECK)/$(VIEW_CORNER_$(corner)); \
	  FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=$(corner) VIEW_LIB=$(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).lib \
	    VIEW_WRAPPER=$(VIEWS_CHECK)/wrapper.v VIEW_WRAPPER_TOP=$(VIEWS_WRAPPER_TOP) VIEW_INSTANCE=$(VIEWS_INSTANCE) \
	    VIEW_SDC=$(VIEWS_DIR)/func.sdc VIEW_SDC_OUT=$(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/ports.sdc \
	    VIEW_TIMING=$(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/timing.tsv \
	    $(VIEWS_TIMER) -no_init -exit scripts/view_timing.tcl > $(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/timing.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/timing.log; exit 1; }; \
	  FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=$(corner) VIEW_NETLIST=$(VIEWS_DIR)/baeza_bms.v \
	    VIEW_SDC=$(VIEWS_SDC) VIEW_SPEF=$(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).spef \
	    VIEW_LATENCY=$(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/latency.tsv \
	    $(VIEWS_TIMER) -no_init -exit scripts/view_netlist.tcl > $(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK)/$(VIEW_CORNER_$(corner))/netlist.log; exit 1; };)
	python3 scripts/check_views.py timing --views $(VIEWS_DIR) --work $(VIEWS_CHECK) \
	  --corners $(foreach corner,$(FLOW_CORNERS),$(VIEW_CORNER_$(corner))) --netlist $(VIEWS_DIR)/baeza_bms.v \
	  --module $(TOP) --config $(GRADE_CONFIG) --sram $(GRADE_SRAM) \
	  --kit-libraries $(FLOW_HOME)/platforms/asap7/lib --report $(VIEWS_CHECK)/timing.txt

# The abstract LEF must equal the part's released one, pin for pin
.PHONY: views-lef
views-lef:
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/compare_lef.py --released $(GRADE_RELEASED_LEF) --lef $(VIEWS_DIR)/baeza_bms.lef \
	  --report $(VIEWS_CHECK)/lef.txt | tail -n 3

# Port timing of the views against release 1.1's, which the SoC holds. A
# respin moves it, so this lists the moves and is not part of the views.
PORT_TIMING_TABLE     := signoff/frozen/port_timing_1.1.tsv
PORT_TIMING_TOLERANCE := 5.0

.PHONY: views-compare
views-compare:
	python3 scripts/port_timing.py compare --work $(VIEWS_CHECK) \
	  --corners $(foreach corner,$(FLOW_CORNERS),$(VIEW_CORNER_$(corner))) --table $(PORT_TIMING_TABLE) \
	  --tolerance $(PORT_TIMING_TOLERANCE) --report $(VIEWS_CHECK)/port_timing.txt

# The read-back on the broken copies that check-selftest writes, where each
# check must fail with its own message
VIEWS_SELFTEST = $(SELFTEST)/views

.PHONY: views-selftest views-compare-selftest
views-selftest:
	test -n "$(SELFTEST)"
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/ss
	$(foreach fault,pin_edge pin_missing, \
	  FLOW_VARS=$(FLOW_VARS).tcl VIEW_LEF=$(SELFTEST)/bad_$(fault).lef VIEW_PINS=$(VIEWS_SELFTEST)/$(fault).tsv \
	    $(PNR_EXE) -no_init -exit scripts/view_pins.tcl > $(VIEWS_SELFTEST)/$(fault).log 2>&1;)
	! python3 scripts/check_views.py pins --pins $(VIEWS_SELFTEST)/pin_edge.tsv --netlist $(VIEWS_DIR)/baeza_bms.v \
	  --module $(TOP) > $(VIEWS_SELFTEST)/pin_edge.txt
	grep -q '^FAIL pin cmd_data\[0\] is on the east edge' $(VIEWS_SELFTEST)/pin_edge.txt
	! python3 scripts/check_views.py pins --pins $(VIEWS_SELFTEST)/pin_missing.tsv --netlist $(VIEWS_DIR)/baeza_bms.v \
	  --module $(TOP) > $(VIEWS_SELFTEST)/pin_missing.txt
	grep -q '^FAIL port res_valid has no LEF pin' $(VIEWS_SELFTEST)/pin_missing.txt
	! python3 scripts/check_views.py pins --pins $(VIEWS_CHECK)/pins.tsv --netlist $(SELFTEST)/bad_view_port.v \
	  --module $(TOP) > $(VIEWS_SELFTEST)/port.txt
	grep -q '^FAIL port spare_in has no LEF pin' $(VIEWS_SELFTEST)/port.txt
	cp $(SELFTEST)/bad_arc.lib $(VIEWS_SELFTEST)/baeza_bms_ss.lib
	cp $(VIEWS_CHECK)/ss/netlist.log $(VIEWS_CHECK)/ss/latency.tsv $(VIEWS_SELFTEST)/ss/
	FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=slow VIEW_LIB=$(VIEWS_SELFTEST)/baeza_bms_ss.lib \
	  VIEW_WRAPPER=$(VIEWS_CHECK)/wrapper.v VIEW_WRAPPER_TOP=$(VIEWS_WRAPPER_TOP) VIEW_INSTANCE=$(VIEWS_INSTANCE) \
	  VIEW_SDC=$(VIEWS_DIR)/func.sdc VIEW_SDC_OUT=$(VIEWS_SELFTEST)/ss/ports.sdc VIEW_TIMING=$(VIEWS_SELFTEST)/ss/timing.tsv \
	  $(VIEWS_TIMER) -no_init -exit scripts/view_timing.tcl > $(VIEWS_SELFTEST)/ss/timing.log 2>&1 || true
	! python3 scripts/check_views.py timing --views $(VIEWS_SELFTEST) --work $(VIEWS_SELFTEST) --corners ss \
	  --netlist $(VIEWS_DIR)/baeza_bms.v --module $(TOP) --config $(GRADE_CONFIG) --sram $(GRADE_SRAM) \
	  --kit-libraries $(FLOW_HOME)/platforms/asap7/lib > $(VIEWS_SELFTEST)/arc.txt
	grep -q '^FAIL ss: port cmd_valid has no setup arc' $(VIEWS_SELFTEST)/arc.txt
	mkdir -p $(VIEWS_SELFTEST)/budget/ss
	cp $(SELFTEST)/bad_budget.lib $(VIEWS_SELFTEST)/budget/baeza_bms_ss.lib
	cp $(VIEWS_CHECK)/ss/netlist.log $(VIEWS_CHECK)/ss/latency.tsv $(VIEWS_SELFTEST)/budget/ss/
	FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=slow VIEW_LIB=$(VIEWS_SELFTEST)/budget/baeza_bms_ss.lib \
	  VIEW_WRAPPER=$(VIEWS_CHECK)/wrapper.v VIEW_WRAPPER_TOP=$(VIEWS_WRAPPER_TOP) VIEW_INSTANCE=$(VIEWS_INSTANCE) \
	  VIEW_SDC=$(VIEWS_DIR)/func.sdc VIEW_SDC_OUT=$(VIEWS_SELFTEST)/budget/ss/ports.sdc \
	  VIEW_TIMING=$(VIEWS_SELFTEST)/budget/ss/timing.tsv \
	  $(VIEWS_TIMER) -no_init -exit scripts/view_timing.tcl > $(VIEWS_SELFTEST)/budget/ss/timing.log 2>&1
	! python3 scripts/check_views.py timing --views $(VIEWS_SELFTEST)/budget --work $(VIEWS_SELFTEST)/budget --corners ss \
	  --netlist $(VIEWS_DIR)/baeza_bms.v --module $(TOP) --config $(GRADE_CONFIG) --sram $(GRADE_SRAM) \
	  --kit-libraries $(FLOW_HOME)/platforms/asap7/lib > $(VIEWS_SELFTEST)/budget.txt
	grep -qE '^FAIL ss: .* misses its budget by [0-9.]+ ps at cmd_valid$$' $(VIEWS_SELFTEST)/budget.txt
	python3 scripts/compare_lef.py --released $(GRADE_RELEASED_LEF) --lef $(VIEWS_DIR)/baeza_bms.lef \
	  --move-pin fill_req_ready 0.144 $(VIEWS_SELFTEST)/moved_pin.lef
	! python3 scripts/compare_lef.py --released $(GRADE_RELEASED_LEF) --lef $(VIEWS_SELFTEST)/moved_pin.lef \
	  > $(VIEWS_SELFTEST)/lef.txt
	grep -q '^FAIL pin fill_req_ready has ' $(VIEWS_SELFTEST)/lef.txt
	$(if $(VARIANT),,$(MAKE) --no-print-directory views-compare-selftest)
	@echo "views-selftest: the pin, arc, budget, LEF and port timing read-back failed on each broken view"

# The comparison with release 1.1's port table, which holds the 1.06 GHz
# part only, on a table with one figure made 20 ps better
views-compare-selftest:
	test -n "$(SELFTEST)"
	mkdir -p $(VIEWS_SELFTEST)
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "ss" && $$2 == "fill_req_ready" && $$3 == "setup" { $$5 -= 20 } 1' \
	  $(PORT_TIMING_TABLE) > $(VIEWS_SELFTEST)/port_timing.tsv
	! python3 scripts/port_timing.py compare --work $(VIEWS_CHECK) --corners ss ff \
	  --table $(VIEWS_SELFTEST)/port_timing.tsv --tolerance $(PORT_TIMING_TOLERANCE) > $(VIEWS_SELFTEST)/port_timing.txt
	grep -q '^FAIL ss fill_req_ready setup (clk)' $(VIEWS_SELFTEST)/port_timing.txt
