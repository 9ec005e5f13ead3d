# ============================================================================
# synth.mk
# Synthesis and its equivalence proof
# ============================================================================

include tools/tools.mk

TOP           := baeza_bms
SYNTH_DIR     := $(GRADE_BUILD)/synth
SYNTH_SDC     := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_THREADS := 4
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
RTL_DEFINES   := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(GRADE_DESIGN)")).get("defines") or {}).items()))')

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# Inputs by content: the stamp changes only when one of them does
SYNTH_STAMP := $(SYNTH_DIR).inputs

$(SYNTH_STAMP): FORCE
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk =$(SYNTH_LIBS) =$(CLK_PERIOD_PS) =$(RTL_DEFINES)

# Netlist, stages for the proof, reports
$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# Netlist against the RTL; only a proof passes
equiv: $(SYNTH_NETLIST)
	$(EQUIV_RUN) --top $(TOP) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
	  --work $(SYNTH_DIR)/equiv --clock clk --clock aclk \
	  $(foreach define,$(RTL_DEFINES),--define $(define)) \
	  --budget $(EQUIV_BUDGET_S) --threads $(SYNTH_THREADS) $(RTL_FILES)
