# ============================================================================
# revb.mk
# Revision B rebuilt from release 1.5's own sources
# ============================================================================

# Revision B is each released layout with release 1.5's metal-only ECO. The
# release 1.5 tree is taken from this repository's history into a folder of
# its own, and its Makefile there rebuilds the base from the part's release
# commit, applies the change from its own description and RTL, and checks
# the result. This tree's scripts take no part, so revision B stays exactly
# what release 1.5 built.
REVB_RELEASE := d8bc445fa3002af7ecf9923ec94a36d8a2f9bb83
REVB_BUILD   := build/$(GRADE_NAME)_revb
REVB_SRC     := $(REVB_BUILD)/src
REVB_ECO     := $(REVB_SRC)/build/$(GRADE_NAME)/eco
REVB_DIGEST  := signoff/frozen/$(GRADE_NAME)_1.5.digest
REVB_ARGS    := $(strip $(if $(GRADE),GRADE=$(GRADE)) $(if $(PART),PART=$(PART)))

# The release's make gets none of this make's variables, its exports and
# command line included, so its own settings and thread counts hold. Its
# git commands read this repository's history.
REVB_UNSET := MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES CLK_PERIOD_PS SYNTH_LIBS SYNTH_SRAM SYNTH_DEFINES \
              REPAIR_SETTINGS_TCL POST_DETAIL_ROUTE_TCL \
              $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))
REVB_MAKE   = env $(addprefix -u ,$(sort $(REVB_UNSET))) GIT_DIR=$(abspath $(shell git rev-parse --git-dir)) \
                $(MAKE) --no-print-directory -C $(REVB_SRC) $(REVB_ARGS)

# Step $(1) of the release's make, logged in the build folder
define revb_step
	@echo "$(1): make $(strip $(2) $(REVB_ARGS)) in $(REVB_SRC), log $(REVB_BUILD)/$(1).log"
	$(REVB_MAKE) $(2) > $(REVB_BUILD)/$(1).log 2>&1 || { tail -20 $(REVB_BUILD)/$(1).log; exit 1; }
endef

.PHONY: revb revb-src revb-base revb-eco revb-digest revb-checks revb-eco-test

revb:
	$(MAKE) --no-print-directory revb-eco
	$(MAKE) --no-print-directory revb-digest
	$(MAKE) --no-print-directory revb-checks

# ============================================================================
# Sources
# ============================================================================

# A shallow clone lacks the release commits, and nothing is built then
revb-src:
	$(if $(filter deep,$(PART)),$(error revb: the deep part has no revision B))
	@for commit in $(REVB_RELEASE) $(GRADE_RELEASE); do \
	  git cat-file -e $$commit^{commit} 2>/dev/null || { \
	    echo "revb: FAIL commit $$commit is not in this clone's history, so revision B can't be rebuilt"; \
	    echo "revb: a shallow clone lacks it; git fetch --unshallow gives the whole history"; \
	    exit 1; }; \
	done
	@if test "$$(cat $(REVB_BUILD)/src.commit 2>/dev/null)" = "$(REVB_RELEASE)"; then \
	  echo "revb-src: $(REVB_SRC) holds $(REVB_RELEASE)"; \
	else \
	  rm -rf $(REVB_BUILD); \
	  mkdir -p $(REVB_SRC); \
	  git archive --format=tar $(REVB_RELEASE) | tar -xf - -C $(REVB_SRC); \
	  echo $(REVB_RELEASE) > $(REVB_BUILD)/src.commit; \
	  echo "revb-src: $(REVB_RELEASE) taken into $(REVB_SRC)"; \
	fi

# ============================================================================
# Build
# ============================================================================

# The released layout from the part's release commit, checked against its
# release digest by the release's own make
revb-base: revb-src
	$(call revb_step,revb-base,base)
	grep -E '^layout_digest:' $(REVB_BUILD)/revb-base.log

# The ECO with its views
revb-eco: revb-base
	$(call revb_step,revb-eco,eco eco-views)
	cat $(REVB_ECO)/reports/eco_changes.txt
	grep -E '^eco-views-compare:' $(REVB_BUILD)/revb-eco.log

# The ECO'd layout against its release 1.5 digest, wiring included, once by
# the release's make and once by this tree's script and digest
revb-digest:
	$(call revb_step,revb-digest,eco-digest)
	grep -E '^layout_digest:' $(REVB_BUILD)/revb-digest.log
	python3 scripts/layout_digest.py check $(REVB_ECO)/results/6_final.def $(REVB_DIGEST)

# The release's own route checks on the ECO'd layout
revb-checks:
	$(call revb_step,revb-checks,eco-checks)
	grep -E '^(FAIL|PASS)' $(REVB_ECO)/reports/spare_check.txt

# The test case of release 1.1's RTL, in the base folder with the release
# commit's own scripts
revb-eco-test: revb-src
	$(call revb_step,revb-eco-test,eco-test)
