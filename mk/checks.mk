# ============================================================================
# checks.mk
# Checks of the gated SRAM reads and writes
# ============================================================================

CHECKS_DIR    := build/checks
CHECKS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECKS_TB     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CHECKS_MODELS := $(sort $(wildcard tb/models/*.sv))

# Each broken copy must make its check fail, or the check proves nothing.
GATHER_PROOFS := t8 t4
GATHER_DROPS  := t8_drop_last t4_drop_last t8_drop_first t4_drop_first
SOURCE_PROOFS := prove cover prove_t4 cover_t4
PROOF_FAULTS  := gather_index:gather_unused:t8 held_always:read_source:prove \
                 held_offset_zero:read_source:prove held_any_pass:read_source:prove \
                 second_off:read_source:prove second_used_slip:read_source:prove
GATING_FAULTS := held_always held_offset_zero held_any_pass second_off \
                 second_used_slip wide_write_bank write_register_bank

.PHONY: checks checks-help gating-proof gating-check

checks: gating-proof gating-check

checks-help:
	@echo "gating-proof  rotate blind to unused read texels; used groups read from their words"
	@echo "gating-check  gating checker bound into every bench run, with broken copies"
	@echo "checks        both of the above"

# ============================================================================
# Proofs of the rotate and the read sources
# ============================================================================

# A broken RTL copy runs in a folder laid out like the checkout.
PROOF_DIR := $(CHECKS_DIR)/proof

gating-proof:
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	for task in $(GATHER_PROOFS); do \
	  sby -f --prefix $(PROOF_DIR)/gather tests/formal/gather_unused.sby $$task > $(PROOF_DIR)/gather_$$task.log 2>&1 || true; \
	  grep -q 'DONE (PASS' $(PROOF_DIR)/gather_$$task.log || { tail -n 5 $(PROOF_DIR)/gather_$$task.log; exit 1; }; \
	  echo "gating-proof: rotate $$task proved"; \
	done
	for task in $(GATHER_DROPS); do \
	  sby -f --prefix $(PROOF_DIR)/gather tests/formal/gather_unused.sby $$task > $(PROOF_DIR)/gather_$$task.log 2>&1 || true; \
	  grep -q 'DONE (FAIL' $(PROOF_DIR)/gather_$$task.log || exit 1; \
	  grep -q 'failed assertion' $(PROOF_DIR)/gather_$$task.log || exit 1; \
	  echo "gating-proof: rotate $$task failed as intended"; \
	done
	for task in $(SOURCE_PROOFS); do \
	  sby -f --prefix $(PROOF_DIR)/source tests/formal/read_source.sby $$task > $(PROOF_DIR)/source_$$task.log 2>&1 || true; \
	  grep -q 'DONE (PASS' $(PROOF_DIR)/source_$$task.log || { tail -n 5 $(PROOF_DIR)/source_$$task.log; exit 1; }; \
	  echo "gating-proof: read sources $$task passed"; \
	done
	for entry in $(PROOF_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; proof=$${rest%%:*}; task=$${rest#*:}; \
	  broken=$(PROOF_DIR)/broken_$$fault; \
	  mkdir -p $$broken/tb $$broken/tests; \
	  python3 tests/gating/make_broken_copy.py --out $$broken/rtl $$fault > /dev/null || exit 1; \
	  cp -r tb/models $$broken/tb/; \
	  cp -r tests/formal $$broken/tests/; \
	  (cd $$broken && sby -f --prefix proof tests/formal/$$proof.sby $$task > proof.log 2>&1 || true); \
	  grep -q 'DONE (FAIL' $$broken/proof.log || exit 1; \
	  grep -q 'failed assertion' $$broken/proof.log || exit 1; \
	  echo "gating-proof: broken copy $$fault failed $$proof $$task as intended"; \
	done
	@echo "gating-proof: PASS at 8 and 4 texels per pass"

# ============================================================================
# Gating checker in the bench runs
# ============================================================================

GATING_DIR := $(CHECKS_DIR)/gating
GATING_RUN  = python3 tests/gating/run_bench_checks.py \
  --command '$(SIM_RUN) -Itb --top $(CHECKS_TB) --seed 1'

gating-check:
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)
	$(GATING_RUN) --out $(GATING_DIR)/rtl $(CHECKS_MODELS) $(CHECKS_RTL) \
	  tests/gating/bms_gating_checker.sv $(CHECKS_BENCH) | tee $(GATING_DIR)/summary.txt
	tail -n 1 $(GATING_DIR)/summary.txt | grep -q '^gating: PASS'
	for fault in $(GATING_FAULTS); do \
	  broken=$(GATING_DIR)/broken_$$fault; \
	  python3 tests/gating/make_broken_copy.py --out $$broken/rtl $$fault > /dev/null || exit 1; \
	  $(GATING_RUN) --expect-fail --out $$broken/logs $(CHECKS_MODELS) \
	    $(patsubst rtl/%,$$broken/rtl/%,$(CHECKS_RTL)) tests/gating/bms_gating_checker.sv $(CHECKS_BENCH) \
	    > $$broken/summary.txt || { cat $$broken/summary.txt; exit 1; }; \
	  grep 'checker messages by kind' $$broken/summary.txt | sed "s/^ */gating-check: broken copy $$fault:/"; \
	  tail -n 1 $$broken/summary.txt | sed "s/^gating:/gating-check: broken copy $$fault:/"; \
	done
	@echo "gating-check: PASS on the RTL, and every broken copy made the checker fire"
