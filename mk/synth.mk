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

# ============================================================================
# Released setting against revision B
# ============================================================================

# Without the deep part's define the netlist must equal revision B's RTL,
# taken from the release 1.5 commit. The same proof against release 1.4's
# RTL, which has no ID register, must fail.
REVB_COMMIT := d8bc445fa3002af7ecf9923ec94a36d8a2f9bb83
REVA_COMMIT := 8357f35fa23ff59cd9bbd7c43e23580bec32eaeb
REV_WORK    := $(GRADE_BUILD)/revision

define rev_proof
	rm -rf $(REV_WORK)/$(1)
	mkdir -p $(REV_WORK)/$(1)
	git archive --format=tar $(2) rtl | tar -xf - -C $(REV_WORK)/$(1)
	$(3) $(EQUIV_RUN) --top $(TOP) --netlist $(SYNTH_NETLIST) --work $(REV_WORK)/$(1)/equiv \
	  --clock clk --clock aclk --budget $(EQUIV_BUDGET_S) --threads $(SYNTH_THREADS) \
	  $(addprefix $(REV_WORK)/$(1)/,$(RTL_FILES)) > $(REV_WORK)/$(1).log 2>&1
endef

.PHONY: equiv-revision-b
equiv-revision-b: $(SYNTH_NETLIST)
	$(if $(RTL_DEFINES),$(error equiv-revision-b: the deep part has no revision B))
	$(call rev_proof,b,$(REVB_COMMIT))
	tail -n 2 $(REV_WORK)/b.log
	$(call rev_proof,a,$(REVA_COMMIT),!)
	grep -q 'equiv: FAIL' $(REV_WORK)/a.log
	@echo "equiv-revision-b: PASS (and the proof against release 1.4's RTL failed as intended)"
