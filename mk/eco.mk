# ============================================================================
# eco.mk
# Metal-only change of a released layout
# ============================================================================

# ============================================================================
# Stage
# ============================================================================

# The stage starts from the part's released layout (GRADE_LAYOUT_RELEASE), which
# make final builds in the part's folder, and writes a flow variant of its
# own. The change is a list in the stage's own statements, by default the
# metal revision's bit 0. A change described in logic is mapped onto the
# part's nearest free spares instead (ECO_DESCRIPTION), which the spare
# stage names spare_GROUP_KIND_INDEX.
ECO_START         ?= $(GRADE_BUILD)/flow/results
ECO_BUILD         ?= $(GRADE_BUILD)/eco
ECO_DESCRIPTION   ?=
ECO_CHANGES       ?= $(if $(ECO_DESCRIPTION),$(ECO_BUILD)/results/eco_changes.eco,eco/metal_revision_bit0.eco)
ECO_SPARE_PATTERN ?= spare_.+_([a-z0-9]+)_[0-9]+
ECO_SPACING       ?= *2

# A metal-only change starts from the released layout itself, so the start
# must have the released cells, places, fill, pins and outline. Until the
# part has its release digest, ECO_UNRELEASED=1 takes the start as built.
ECO_RELEASE_DIGEST ?= $(GRADE_LAYOUT_DIGEST)
ECO_UNRELEASED     ?=

# Files of the base build that the variant takes over unchanged
ECO_KEEP := 6_1_fill.sdc slice_sites.tsv slice_selects.txt scan_chains.tsv scan_chain_order.tsv 5_2_route.odb 3_place.odb

.PHONY: eco eco-stage eco-views eco-digest eco-checks eco-views-compare eco-timing eco-endpoints

eco:
	@for file in 6_final.def 6_1_fill.odb $(ECO_KEEP); do \
	  test -f $(ECO_START)/$$file || { echo "eco: no $(ECO_START)/$$file"; exit 1; }; \
	done
	@if test -f $(ECO_RELEASE_DIGEST); then \
	  python3 scripts/layout_digest.py check $(ECO_START)/6_final.def $(ECO_RELEASE_DIGEST); \
	elif test -n "$(ECO_UNRELEASED)"; then \
	  echo "eco: $(ECO_RELEASE_DIGEST) is not written yet, so $(ECO_START) is taken as built (ECO_UNRELEASED)"; \
	else \
	  echo "eco: FAIL $(ECO_RELEASE_DIGEST) is not written yet, so $(ECO_START) is no released layout"; \
	  echo "eco: ECO_UNRELEASED=1 starts from it as built"; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory eco-stage FLOW_BUILD=$(ECO_BUILD)

# Pins rewired and their nets routed, then the final report with a SPEF
# per corner, the netlist and the merged GDS, as the flow's finish step
# writes them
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

# ============================================================================
# Views and checks
# ============================================================================

# Hand-off views of the variant, with their read-back
eco-views:
	$(MAKE) --no-print-directory views FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_NO_COMPARE=1
	$(MAKE) --no-print-directory eco-views-compare

# The variant's LEF equals the start's. Each port figure that moves by more
# than 0.5 ps against the start's views, either way, is listed. Only the
# read address's, whose paths reach a changed read data bit, may move by
# more than 10 ps. The rest move by the coupling of new wires beside their
# paths.
ECO_BASE_VIEWS      ?= $(GRADE_BUILD)/views
ECO_PORT_TOLERANCE  ?= 0.5
ECO_NEAR_TOLERANCE  ?= 10.0
ECO_PORTS_LOGIC     ?= s_axi_araddr\[[0-9]+\]
ECO_COMPARE = python3 scripts/port_timing.py compare --work $(ECO_BUILD)/views/check --corners ss ff \
  --table $(ECO_BUILD)/views/check/base_port_timing.tsv --both-ways

eco-views-compare:
	python3 scripts/port_timing.py table --work $(ECO_BASE_VIEWS)/check --corners ss ff \
	  --table $(ECO_BUILD)/views/check/base_port_timing.tsv --source "views of $(ECO_START)"
	$(ECO_COMPARE) --tolerance $(ECO_PORT_TOLERANCE) --named '.*' \
	  --report $(ECO_BUILD)/views/check/base_port_timing.txt > /dev/null \
	  || { grep -E "^(FAIL|PASS)" $(ECO_BUILD)/views/check/base_port_timing.txt | head -20; exit 1; }
	$(ECO_COMPARE) --tolerance $(ECO_NEAR_TOLERANCE) --named '$(ECO_PORTS_LOGIC)' \
	  --report $(ECO_BUILD)/views/check/base_port_timing_near.txt > /dev/null \
	  || { grep -E "^(FAIL|PASS)" $(ECO_BUILD)/views/check/base_port_timing_near.txt | head -20; exit 1; }
	grep -E "^(NAMED|PASS)" $(ECO_BUILD)/views/check/base_port_timing.txt
	grep -E "^PASS" $(ECO_BUILD)/views/check/base_port_timing_near.txt
	cmp $(ECO_BASE_VIEWS)/baeza_bms.lef $(ECO_BUILD)/views/baeza_bms.lef
	@echo "eco-views-compare: the LEF equals the start layout's"

# The changed layout against the digest of its release, where it has one
ECO_DIGEST ?=

eco-digest:
	$(if $(ECO_DIGEST),python3 scripts/layout_digest.py check $(ECO_BUILD)/results/6_final.def $(ECO_DIGEST),@echo "eco-digest: no release digest of this change (ECO_DIGEST)")

# The project's own route checks on the variant, with the spares that the
# change took. A change without spares has no path through them to time,
# and every spare must then stay free.
ECO_SPARES = $(shell grep -s '^spare' $(ECO_CHANGES))

eco-checks:
	$(if $(ECO_SPARES),$(MAKE) --no-print-directory eco-timing,@echo "eco-checks: $(ECO_CHANGES) takes no spare")
	$(MAKE) --no-print-directory route-checks FLOW_BUILD=$(ECO_BUILD) $(if $(ECO_SPARES),SPARE_USED=$(abspath $(ECO_CHANGES)))

# Worst setup and hold at the changed endpoints, in the start layout and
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

# Sign-off's slack at the rewired data inputs, from a whole run's timing
ECO_SIGNOFF_TIMING ?= $(GRADE_SIGNOFF)/full/timing

eco-endpoints:
	python3 scripts/eco_endpoints.py --changes $(ECO_CHANGES) --timing $(ECO_SIGNOFF_TIMING) \
	  --report $(ECO_BUILD)/reports/eco_endpoints.txt

# ============================================================================
# Sign-off of the change
# ============================================================================

# The change's own configuration judges the changed layout, after make eco
# and make eco-synth, and its drop is then held to the part's share.
# ECO_SIGNOFF_ARGS=--only ... leaves the ir check out, and the drop check
# then fails.
ECO_CONFIG       ?= signoff/$(GRADE_NAME)_eco.toml
ECO_SIGNOFF      ?= $(GRADE_SIGNOFF)/eco
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-signoff
eco-signoff:
	@test -f $(ECO_CONFIG) || { echo "eco-signoff: FAIL no sign-off configuration $(ECO_CONFIG) for a change of this part"; exit 1; }
	signoff run $(ECO_CONFIG) -D build=$(GRADE_BUILD) -D start=$(ECO_START)/6_final.def \
	  $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory drop-share DROP_SHARE_REPORT=$(ECO_SIGNOFF)/report.json

# ============================================================================
# RTL of the change
# ============================================================================

# The released RTL with the change's metal revision, synthesized in a
# folder of its own for sign-off's equivalence check of the change
ECO_DESIGN    ?= designs/baeza_bms_metal.json
ECO_SYNTH_DIR ?= $(GRADE_BUILD)/eco_synth

.PHONY: eco-synth
eco-synth:
	$(MAKE) --no-print-directory synth GRADE_DESIGN=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)
