# ============================================================================
# ci.mk
# CI on every landing, with timed steps side by side
# ============================================================================

CI_DIR   := build/ci
CI_TIMES := $(CI_DIR)/times.txt

# Six steps run at once, one from each lane: each setting's sign-off
# bench, mutants and coverage (about three threads each, as its three bench
# builds spend most of their time compiling one large file), two layout
# lanes at four threads, and two lanes of mostly single-threaded checks,
# which also take the parts' proofs and early runs. Order-only
# prerequisites keep each lane in sequence. The compact part's proof runs in
# its layout lane, after its placement.
CI_LANES   := 6
CI_THREADS := 4

.PHONY: ci ci-times ci-steps ci-grade ci-netlist ci-compare ci-signoff ci-early

# ============================================================================
# One part
# ============================================================================

# A part's netlist check: the netlist of its global placement against the
# RTL. The proof of the synthesized netlist is left to make equiv, because
# the placed netlist is built from it.
ci-netlist:
	$(MAKE) equiv-placed

# The compact part's synthesis has the 1.06 GHz part's inputs, so its
# netlist must equal that part's byte for byte.
ci-compare:
	cmp build/$(TOP)/synth/$(TOP).v $(SYNTH_NETLIST)

# Sign-off's function checks for each RTL setting, and the design checks
# alone for the parts that share the released setting's RTL
ifneq ($(filter compact fast,$(VARIANT)),)
CI_SIGNOFF_CHECKS := lock,design
else
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
endif

ci-signoff:
	$(SIGNOFF) --only $(CI_SIGNOFF_CHECKS) --out $(GRADE_SIGNOFF)/ci

ci-early:
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.def --out $(GRADE_SIGNOFF)/early

# Every check of one part in sequence, for use by hand
ci-grade:
	$(MAKE) flow-ci
	$(if $(filter compact,$(PART)),$(MAKE) ci-compare)
	$(MAKE) ci-netlist
	$(MAKE) ci-signoff
	$(MAKE) ci-early

# ============================================================================
# Steps
# ============================================================================

# Step ci/NAME runs the single command $(1) with its output in its own log
# and adds its start, end and seconds to the times file. A failed step
# names itself and shows the end of its log.
CI_STEP = $(@:ci/%=%)

define ci_step
	@start=$$(date +%s); \
	echo "CI: $(CI_STEP) started at $$(date -d @$$start +%T)"; \
	status=0; $(1) > $(CI_DIR)/$(CI_STEP).log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	echo "$(CI_STEP) $$(date -d @$$start +%T) $$(date -d @$$end +%T) $$((end - start)) $$(test $$status = 0 && echo pass || echo FAIL) $$start" >> $(CI_TIMES); \
	if test $$status != 0; then \
	  echo "CI: $(CI_STEP) FAILED (exit $$status) after $$((end - start)) s, the end of $(CI_DIR)/$(CI_STEP).log:"; \
	  tail -n 40 $(CI_DIR)/$(CI_STEP).log | sed 's/^/$(CI_STEP)| /'; \
	  exit 1; \
	fi; \
	echo "CI: $(CI_STEP) passed in $$((end - start)) s: $$(tail -n 1 $(CI_DIR)/$(CI_STEP).log | cut -c 1-120)"
endef

# Each step is a make of its own, which runs its targets in sequence
CI_MAKE         = $(MAKE) -j1 --no-print-directory SYNTH_THREADS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS)
CI_MAKE_MAIN    = $(CI_MAKE) GRADE= PART=
CI_MAKE_FAST    = $(CI_MAKE) GRADE=fast PART=
CI_MAKE_COMPACT = $(CI_MAKE) GRADE= PART=compact
CI_MAKE_DEEP    = $(CI_MAKE) GRADE= PART=deep

CI_STEPS := ci/bench ci/bench-deep \
  ci/model ci/reset-x ci/reset-hold ci/formal ci/checks ci/grade-check ci/reset-reach ci/equiv ci/early \
  ci/design-fast ci/design-compact ci/equiv-selftest ci/equiv-deep ci/early-deep \
  ci/synth ci/place ci/synth-compact ci/compare-compact ci/place-compact ci/equiv-compact ci/early-compact \
  ci/synth-deep ci/place-deep ci/synth-fast ci/place-fast ci/equiv-fast ci/early-fast

.PHONY: $(CI_STEPS)

ci-steps: $(CI_STEPS)

# Bench, mutants and coverage of each RTL setting
ci/bench:
	$(call ci_step,$(CI_MAKE_MAIN) ci-signoff)

ci/bench-deep:
	$(call ci_step,$(CI_MAKE_DEEP) ci-signoff)

# Model, proofs and checks, then the 1.06 GHz part's placed netlist and
# early checks
ci/model:
	$(call ci_step,$(CI_MAKE_MAIN) model)

ci/reset-x: | ci/model
	$(call ci_step,$(CI_MAKE_MAIN) reset-x)

ci/reset-hold: | ci/reset-x
	$(call ci_step,$(CI_MAKE_MAIN) reset-hold)

ci/formal: | ci/reset-hold
	$(call ci_step,$(CI_MAKE_MAIN) formal)

ci/checks: | ci/formal
	$(call ci_step,$(CI_MAKE_MAIN) checks)

ci/grade-check: | ci/checks
	$(call ci_step,$(CI_MAKE_MAIN) grade-check)

ci/reset-reach: ci/place | ci/grade-check
	$(call ci_step,$(CI_MAKE_MAIN) reset-reach REACH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v)

ci/equiv: ci/place | ci/reset-reach
	$(call ci_step,$(CI_MAKE_MAIN) ci-netlist)

ci/early: ci/place | ci/equiv
	$(call ci_step,$(CI_MAKE_MAIN) ci-early)

# Design checks of the grade and the compact part, the self-test of the
# placed netlist's proof on the 1.06 GHz part, then the deep part's placed
# netlist and early checks
ci/design-fast:
	$(call ci_step,$(CI_MAKE_FAST) ci-signoff)

ci/design-compact: | ci/design-fast
	$(call ci_step,$(CI_MAKE_COMPACT) ci-signoff)

ci/equiv-selftest: ci/place | ci/design-compact
	$(call ci_step,$(CI_MAKE_MAIN) equiv-placed-selftest)

ci/equiv-deep: ci/place-deep | ci/equiv-selftest
	$(call ci_step,$(CI_MAKE_DEEP) ci-netlist)

ci/early-deep: ci/place-deep | ci/equiv-deep
	$(call ci_step,$(CI_MAKE_DEEP) ci-early)

# Layout of the 1.06 GHz part, then the compact part, whose synthesized
# netlist is compared with the 1.06 GHz part's and whose placed netlist is
# proved
ci/synth:
	$(call ci_step,$(CI_MAKE_MAIN) synth)

ci/place: ci/synth
	$(call ci_step,$(CI_MAKE_MAIN) flow-ci)

ci/synth-compact: | ci/place
	$(call ci_step,$(CI_MAKE_COMPACT) synth)

ci/compare-compact: ci/synth ci/synth-compact
	$(call ci_step,$(CI_MAKE_COMPACT) ci-compare)

ci/place-compact: ci/synth-compact | ci/compare-compact
	$(call ci_step,$(CI_MAKE_COMPACT) flow-ci)

ci/equiv-compact: ci/place-compact
	$(call ci_step,$(CI_MAKE_COMPACT) ci-netlist)

ci/early-compact: ci/place-compact | ci/equiv-compact
	$(call ci_step,$(CI_MAKE_COMPACT) ci-early)

# Layout of the deep-buffer part, then the grade with its placed netlist
# and early checks
ci/synth-deep:
	$(call ci_step,$(CI_MAKE_DEEP) synth)

ci/place-deep: ci/synth-deep
	$(call ci_step,$(CI_MAKE_DEEP) flow-ci)

ci/synth-fast: | ci/place-deep
	$(call ci_step,$(CI_MAKE_FAST) synth)

ci/place-fast: ci/synth-fast
	$(call ci_step,$(CI_MAKE_FAST) flow-ci)

ci/equiv-fast: ci/place-fast
	$(call ci_step,$(CI_MAKE_FAST) ci-netlist)

ci/early-fast: ci/place-fast | ci/equiv-fast
	$(call ci_step,$(CI_MAKE_FAST) ci-early)

# ============================================================================
# CI
# ============================================================================

# Every part's steps from one make, which is given no GRADE or PART
ci:
	$(if $(VARIANT),$(error ci checks every part: give it no GRADE or PART))
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	date +%s > $(CI_DIR)/started
	$(MAKE) --no-print-directory -j$(CI_LANES) ci-steps || { $(MAKE) --no-print-directory ci-times; exit 1; }
	@$(MAKE) --no-print-directory ci-times

# Steps in order of start, with the time from the start of CI to now
ci-times:
	@sort -n -k 6 $(CI_TIMES) | awk -v began=$$(cat $(CI_DIR)/started) -v now=$$(date +%s) ' \
	  BEGIN { printf "%-16s %-8s  %-8s  %7s  %s\n", "step", "start", "end", "minutes", "result" } \
	  { printf "%-16s %-8s  %-8s  %7.2f  %s\n", $$1, $$2, $$3, $$4 / 60, $$5; if ($$5 != "pass") failed++ } \
	  END { printf "CI: %d steps, %d failed, %.2f minutes in all\n", NR, failed, (now - began) / 60 }'
