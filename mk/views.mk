# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_DIR := build/baeza_bms/views
VIEWS_SDC := $(VIEWS_DIR)/baeza_bms_views.sdc

# Liberty corner names of the flow corners
VIEW_CORNER_slow := ss
VIEW_CORNER_fast := ff

VIEWS_FINAL := $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds 6_final.def 6_final.v \
                 $(foreach corner,$(FLOW_CORNERS),6_final_$(corner).spef))

.PHONY: views

views: $(VIEWS_FINAL)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/baeza_bms.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/baeza_bms.v
	$(foreach corner,$(FLOW_CORNERS), \
	  cp $(FLOW_RESULTS)/6_final_$(corner).spef $(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).spef;)
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_SDC)
	@! grep -q 'set_driving_cell' $(VIEWS_SDC)
	$(foreach corner,$(FLOW_CORNERS), \
	  FLOW_VARS=$(FLOW_VARS).tcl VIEW_CORNER=$(corner) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS_SDC) VIEW_SPEF=$(FLOW_RESULTS)/6_final_$(corner).spef \
	    VIEW_LIBRARY=baeza_bms_$(VIEW_CORNER_$(corner)) VIEW_LIB=$(VIEWS_DIR)/baeza_bms_$(VIEW_CORNER_$(corner)).lib \
	    $(if $(filter slow,$(corner)),VIEW_LEF=$(VIEWS_DIR)/baeza_bms.lef) \
	    $(PNR_EXE) -no_init -exit flow/write_views.tcl > $(VIEWS_DIR)/write_views_$(corner).log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/write_views_$(corner).log; exit 1; };)
	cd $(VIEWS_DIR) && ls -l baeza_bms.gds baeza_bms.lef baeza_bms_ss.lib baeza_bms_ff.lib baeza_bms.v \
	  baeza_bms_ss.spef baeza_bms_ff.spef func.sdc shift.sdc baeza_bms_views.sdc
