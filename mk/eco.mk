# ============================================================================
# eco.mk
# Metal-only ECO stage and its test case
# ============================================================================

# The stage starts from the routed database of the release build and writes
# a flow variant of its own. Spares are found by name, which the spare stage
# gives as spare_GROUP_KIND_INDEX.
ECO_START         ?= $(GRADE_BUILD)/flow/results
ECO_BUILD         := $(GRADE_BUILD)/eco
ECO_CHANGES       ?= tests/cases/eco/cmd_ready_release.eco
ECO_SPARE_PATTERN ?= spare_.+_([a-z0-9]+)_[0-9]+

# A metal-only change starts from the released layout itself, so the start
# must have the released cells, places, fill, pins and outline
ECO_RELEASE_DIGEST ?= $(GRADE_DIGEST)

# Files of the release build that the variant takes over unchanged
ECO_KEEP := 6_1_fill.sdc slice_sites.tsv slice_selects.txt scan_chains.tsv scan_chain_order.tsv

.PHONY: eco eco-stage eco-views eco-function eco-test

# ============================================================================
# Stage
# ============================================================================

eco:
	@for file in 6_final.def 6_1_fill.odb $(ECO_KEEP); do \
	  test -f $(ECO_START)/$$file || { echo "eco: no $(ECO_START)/$$file"; exit 1; }; \
	done
	python3 scripts/layout_digest.py check $(ECO_START)/6_final.def $(ECO_RELEASE_DIGEST)
	$(MAKE) --no-print-directory eco-stage FLOW_BUILD=$(ECO_BUILD)

# Spares rewired and their nets routed, then the final report with a SPEF
# per corner and the merged GDS, as the flow's finish step writes them
eco-stage:
	test "$(FLOW_BUILD)" = "$(ECO_BUILD)"
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_WORK)/logs
	$(FLOW_ORFS) vars
	cp $(addprefix $(ECO_START)/,$(ECO_KEEP)) $(FLOW_RESULTS)/
	FLOW_VARS=$(FLOW_VARS).tcl ECO_START_ODB=$(abspath $(ECO_START))/6_1_fill.odb \
	  ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_SPARE_PATTERN='$(ECO_SPARE_PATTERN)' \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl > $(FLOW_WORK)/logs/6_0_eco.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/logs/6_0_eco.log; exit 1; }
	cat $(FLOW_REPORTS)/eco_changes.txt
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_ORFS) do-6_report do-gds

# Hand-off views of the variant, with their read-back
eco-views:
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views

# ============================================================================
# Test case
# ============================================================================

ECO_CASE      := tests/cases/eco
ECO_PATCH     ?= $(ECO_CASE)/cmd_ready_release.patch
ECO_TB_TOP    ?= cmd_ready_release_tb
ECO_EXPECT    ?= PASS
ECO_FUNCTION  := $(GRADE_BUILD)/eco_function
ECO_TEST      := $(GRADE_BUILD)/eco_test
ECO_COPY      := $(ECO_TEST)/project
ECO_SIGNOFF   := signoff run signoff/$(GRADE_NAME)_eco.toml --only logic,timing,layout,decks --out $(GRADE_SIGNOFF)/eco

# The case's own test on this checkout's RTL. It must end with its summary
# line, and with the simulator's exit status that goes with it.
eco-function:
	mkdir -p $(ECO_FUNCTION)
	status=0; \
	$(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) $(ECO_CASE)/$(ECO_TB_TOP).sv --top $(ECO_TB_TOP) --seed 1 \
	  > $(ECO_FUNCTION)/run.log 2>&1 || status=$$?; \
	grep -E '^(ECO CASE|ERROR)' $(ECO_FUNCTION)/run.log; \
	if [ "$(ECO_EXPECT)" = PASS ]; then \
	  test $$status -eq 0 && grep -q '^ECO CASE PASS' $(ECO_FUNCTION)/run.log; \
	else \
	  test $$status -ne 0 && grep -q '^ECO CASE FAIL' $(ECO_FUNCTION)/run.log; \
	fi
	@echo "eco-function: $(ECO_EXPECT) as expected"

# The case from the release build: a copy of the project with the patch,
# the function test on both RTLs, synthesis of the patched RTL, the stage,
# the views and sign-off of the variant. The locked bench judges the
# release function, so sign-off's function group is left out.
eco-test:
	@for file in 6_final.def 6_1_fill.odb $(ECO_KEEP); do \
	  test -f $(FLOW_RESULTS)/$$file || { echo "eco-test: no release build, $(FLOW_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_COPY)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_COPY)
	cd $(ECO_COPY) && patch -p1 --batch < $(ECO_PATCH)
	mkdir -p $(ECO_COPY)/$(GRADE_BUILD)/flow/results
	cp $(addprefix $(FLOW_RESULTS)/,6_final.def 6_1_fill.odb $(ECO_KEEP)) $(ECO_COPY)/$(GRADE_BUILD)/flow/results/
	$(MAKE) --no-print-directory eco-function ECO_EXPECT=FAIL
	$(MAKE) --no-print-directory -C $(ECO_COPY) eco-function ECO_EXPECT=PASS
	$(MAKE) --no-print-directory -C $(ECO_COPY) synth
	$(MAKE) --no-print-directory -C $(ECO_COPY) eco FLOW_THREADS=$(FLOW_THREADS)
	$(MAKE) --no-print-directory -C $(ECO_COPY) eco-views FLOW_THREADS=$(FLOW_THREADS)
	cd $(ECO_COPY) && $(ECO_SIGNOFF)
