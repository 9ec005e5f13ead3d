# ============================================================================
# eco.mk
# Base layout from the release commit, and the metal-only ECO on it
# ============================================================================

# ============================================================================
# Base layout
# ============================================================================

# The part's released layout is rebuilt from the sources of its release
# commit, taken from this repository's history, in a folder of its own.
# The release's Makefile runs there with the part's own arguments and none
# of this make's variables.
BASE_SRC     := $(GRADE_BUILD)/base
BASE_BUILD   := $(BASE_SRC)/build/$(GRADE_NAME)
BASE_RESULTS := $(BASE_BUILD)/flow/results
BASE_VIEWS   := $(BASE_BUILD)/views
BASE_ARGS    := $(if $(GRADE),GRADE=$(GRADE)) $(if $(PART),PART=$(PART))
BASE_MAKE    := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u CLK_PERIOD_PS -u SYNTH_LIBS \
                  -u REPAIR_SETTINGS_TCL -u POST_DETAIL_ROUTE_TCL $(MAKE) --no-print-directory -C $(BASE_SRC)

.PHONY: base base-check

base:
	@if python3 scripts/layout_digest.py check $(BASE_RESULTS)/6_final.def $(GRADE_DIGEST) > /dev/null 2>&1 \
	    && test -f $(BASE_VIEWS)/check/timing.txt; then \
	  echo "base: $(BASE_RESULTS) is the released layout, with its views"; \
	else \
	  git cat-file -e $(GRADE_RELEASE)^{commit} 2>/dev/null \
	    || { echo "base: commit $(GRADE_RELEASE) is not in this clone's history"; exit 1; }; \
	  rm -rf $(BASE_SRC); \
	  mkdir -p $(BASE_SRC); \
	  git archive --format=tar $(GRADE_RELEASE) | tar -xf - -C $(BASE_SRC); \
	  echo "base: building $(GRADE_NAME) from $(GRADE_RELEASE), log $(GRADE_BUILD)/base.log"; \
	  $(BASE_MAKE) final views $(BASE_ARGS) > $(GRADE_BUILD)/base.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/base.log; exit 1; }; \
	fi
	$(MAKE) --no-print-directory base-check

base-check:
	python3 scripts/layout_digest.py check $(BASE_RESULTS)/6_final.def $(GRADE_DIGEST)

# ============================================================================
# Stage
# ============================================================================

# The stage starts from the base layout's routed database and writes a
# flow variant of its own. Spares are found by name, which the spare stage
# gives as spare_GROUP_KIND_INDEX. The change is described once in logic
# and mapped onto each part's nearest free spares; a change list in the
# stage's own statements can be given instead (ECO_DESCRIPTION empty).
ECO_START         ?= $(BASE_RESULTS)
ECO_BUILD         := $(GRADE_BUILD)/eco
ECO_DESCRIPTION   ?= eco/id_register.eco
ECO_CHANGES       ?= $(ECO_BUILD)/results/eco_changes.eco
ECO_SPARE_PATTERN ?= spare_.+_([a-z0-9]+)_[0-9]+
ECO_SPACING       ?= *2

# A metal-only change starts from the released layout itself, so the start
# must have the released cells, places, fill, pins and outline
ECO_RELEASE_DIGEST ?= $(GRADE_DIGEST)

# Files of the base build that the variant takes over unchanged
ECO_KEEP := 6_1_fill.sdc slice_sites.tsv slice_selects.txt scan_chains.tsv scan_chain_order.tsv 5_2_route.odb 3_place.odb

.PHONY: eco eco-stage eco-views eco-digest eco-checks eco-views-compare eco-timing eco-endpoints

eco:
	@for file in 6_final.def 6_1_fill.odb $(ECO_KEEP); do \
	  test -f $(ECO_START)/$$file || { echo "eco: no $(ECO_START)/$$file"; exit 1; }; \
	done
	python3 scripts/layout_digest.py check $(ECO_START)/6_final.def $(ECO_RELEASE_DIGEST)
	$(MAKE) --no-print-directory eco-stage FLOW_BUILD=$(ECO_BUILD)

# Spares chosen and rewired, their nets routed, then the final report with
# a SPEF per corner, the netlist and the merged GDS, as the flow's finish
# step writes them
eco-stage:
	test "$(FLOW_BUILD)" = "$(ECO_BUILD)"
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_WORK)/logs
	$(FLOW_ORFS) vars
	cp $(addprefix $(ECO_START)/,$(ECO_KEEP)) $(FLOW_RESULTS)/
	$(if $(ECO_DESCRIPTION),FLOW_VARS=$(FLOW_VARS).tcl ECO_START_ODB=$(abspath $(ECO_START))/6_1_fill.odb \
	  ECO_DESCRIPTION=$(abspath $(ECO_DESCRIPTION)) ECO_SPARE_PATTERN='$(ECO_SPARE_PATTERN)' \
	  ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_MAP_REPORT=$(FLOW_REPORTS)/eco_map.txt \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -no_init -exit flow/eco_map.tcl > $(FLOW_WORK)/logs/6_0_eco_map.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/logs/6_0_eco_map.log; exit 1; })
	FLOW_VARS=$(FLOW_VARS).tcl ECO_START_ODB=$(abspath $(ECO_START))/6_1_fill.odb \
	  ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_SPARE_PATTERN='$(ECO_SPARE_PATTERN)' ECO_SPACING='$(ECO_SPACING)' \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -no_init -exit flow/eco.tcl > $(FLOW_WORK)/logs/6_0_eco.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/logs/6_0_eco.log; exit 1; }
	$(if $(ECO_DESCRIPTION),cat $(FLOW_REPORTS)/eco_map.txt)
	cat $(FLOW_REPORTS)/eco_changes.txt
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_ORFS) do-6_report do-gds
	FLOW_VARS=$(FLOW_VARS).tcl FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_REPORTS)/final.png \
	  FLOW_IMAGE_LAYERS="M1 M2 M3 M4 M5 M6 M7" FLOW_IMAGE_GRID=0 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -no_init -no_splash -exit flow/image.tcl

# Hand-off views of the variant, with their read-back
eco-views:
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_NO_COMPARE=1
	$(MAKE) --no-print-directory eco-views-compare

# The variant's LEF equals the base's. Each port figure that moves by more
# than 0.5 ps against the base views, either way, is listed; only the read
# address's, whose paths now pass the new decode, may move by more than
# 10 ps. The rest move by the coupling of new wires beside their paths.
ECO_PORT_TOLERANCE  ?= 0.5
ECO_NEAR_TOLERANCE  ?= 10.0
ECO_PORTS_LOGIC     ?= s_axi_araddr\[[0-9]+\]
ECO_COMPARE = python3 scripts/port_timing.py compare --work $(ECO_BUILD)/views/check --corners ss ff \
  --table $(ECO_BUILD)/views/check/base_port_timing.tsv --both-ways

eco-views-compare:
	python3 scripts/port_timing.py table --work $(BASE_VIEWS)/check --corners ss ff \
	  --table $(ECO_BUILD)/views/check/base_port_timing.tsv --source "base layout of $(GRADE_RELEASE)"
	$(ECO_COMPARE) --tolerance $(ECO_PORT_TOLERANCE) --named '.*' \
	  --report $(ECO_BUILD)/views/check/base_port_timing.txt > /dev/null \
	  || { grep -E "^(FAIL|PASS)" $(ECO_BUILD)/views/check/base_port_timing.txt | head -20; exit 1; }
	$(ECO_COMPARE) --tolerance $(ECO_NEAR_TOLERANCE) --named '$(ECO_PORTS_LOGIC)' \
	  --report $(ECO_BUILD)/views/check/base_port_timing_near.txt > /dev/null \
	  || { grep -E "^(FAIL|PASS)" $(ECO_BUILD)/views/check/base_port_timing_near.txt | head -20; exit 1; }
	grep -E "^(NAMED|PASS)" $(ECO_BUILD)/views/check/base_port_timing.txt
	grep -E "^PASS" $(ECO_BUILD)/views/check/base_port_timing_near.txt
	cmp $(BASE_VIEWS)/baeza_bms.lef $(ECO_BUILD)/views/baeza_bms.lef
	@echo "eco-views-compare: the LEF equals the base layout's"

# The ECO'd layout against its release 1.5 digest, once that is written
eco-digest:
	$(if $(wildcard $(GRADE_ECO_DIGEST)),python3 scripts/layout_digest.py check $(ECO_BUILD)/results/6_final.def $(GRADE_ECO_DIGEST),@echo "eco-digest: $(GRADE_ECO_DIGEST) not written yet")

# The project's own route checks on the variant, with the spares that the
# change took
eco-checks: eco-timing
	$(MAKE) --no-print-directory route-checks FLOW_BUILD=$(ECO_BUILD) SPARE_USED=$(abspath $(ECO_CHANGES))

# Worst setup and hold at the changed endpoints, in the base layout and
# the variant, and through the change's spares, one corner a session
eco-timing:
	for corner in $(FLOW_CORNERS); do \
	  FLOW_VARS=$(ECO_BUILD)/objects/vars.tcl FLOW_CORNER=$$corner FLOW_ODB=$(abspath $(ECO_START))/6_final.odb \
	    FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SPEF=$(abspath $(ECO_START))/6_final_$$corner.spef ECO_TIMING_BASE=1 \
	    ECO_CHANGES=$(abspath $(ECO_CHANGES)) FLOW_REPORT=$(ECO_BUILD)/reports/eco_timing_base_$$corner.txt \
	    $(PNR_EXE) -no_init -exit flow/eco_timing.tcl > $(ECO_BUILD)/logs/eco_timing_base_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/eco_timing_base_$$corner.log; exit 1; }; \
	  FLOW_VARS=$(ECO_BUILD)/objects/vars.tcl FLOW_CORNER=$$corner FLOW_ODB=$(ECO_BUILD)/results/6_final.odb \
	    FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SPEF=$(ECO_BUILD)/results/6_final_$$corner.spef \
	    ECO_CHANGES=$(abspath $(ECO_CHANGES)) FLOW_REPORT=$(ECO_BUILD)/reports/eco_timing_$$corner.txt \
	    $(PNR_EXE) -no_init -exit flow/eco_timing.tcl > $(ECO_BUILD)/logs/eco_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/eco_timing_$$corner.log; exit 1; }; \
	done
	$(foreach corner,$(FLOW_CORNERS),sed 's/^/base  /' $(ECO_BUILD)/reports/eco_timing_base_$(corner).txt;)
	$(foreach corner,$(FLOW_CORNERS),sed 's/^/eco   /' $(ECO_BUILD)/reports/eco_timing_$(corner).txt;)

# The test case of release 1.1's RTL, a change to the command queue's
# ready, runs in the base folder with the release commit's own scripts
.PHONY: eco-test
eco-test: base
	$(BASE_MAKE) eco-test $(BASE_ARGS)

# Sign-off's slack at the rewired data inputs, from a whole run's timing
ECO_SIGNOFF_TIMING ?= $(GRADE_SIGNOFF)/full/timing

eco-endpoints:
	python3 scripts/eco_endpoints.py --changes $(ECO_CHANGES) --timing $(ECO_SIGNOFF_TIMING) \
	  --report $(ECO_BUILD)/reports/eco_endpoints.txt
