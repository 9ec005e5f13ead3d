# ============================================================================
# mutants.mk
# Proofs that the surviving mutants are unobservable
# ============================================================================

# Each proof is a miter of the RTL against a copy of the footprint buffer
# that carries one mutant, in the released setting and in the deep-buffer
# part's. A task passes only when its proof completes, so a time-out, an
# undecided induction or a missing tool fails the target. Two tasks run
# side by side, each with one solver process for the base case and one for
# the induction.
MUTANT_PROOFS := build/mutant_proofs
MUTANT_COPIES := $(MUTANT_PROOFS)/copies
MUTANT_RTL    := rtl/bms_footprint.sv

# Copy $(1) of the footprint buffer, renamed, with sed expression $(2). The
# copy must differ from the RTL in the module line and one more line.
define mutant_copy
	mkdir -p $(MUTANT_COPIES)/$(1)
	sed -e 's/^module bms_footprint #(/module bms_footprint_mutant #(/' -e $(2) $(MUTANT_RTL) \
	  > $(MUTANT_COPIES)/$(1)/bms_footprint_mutant.sv
	test $$(diff $(MUTANT_RTL) $(MUTANT_COPIES)/$(1)/bms_footprint_mutant.sv | grep -c '^>') -eq 2
endef

# Tasks $(2) of proof $(1) on copy $(3), side by side, each of which must
# end as $(4)
define mutant_runs
	for task in $(2); do \
	  MUTANT_COPY=$(abspath $(MUTANT_COPIES)/$(3)/bms_footprint_mutant.sv) \
	    sby -f -d $(MUTANT_PROOFS)/$(1)_$$task tests/formal/mutants/$(1).sby $$task \
	    > $(MUTANT_PROOFS)/$(1)_$$task.log 2>&1 & \
	done; wait
	for task in $(2); do \
	  grep -q 'DONE ($(4)' $(MUTANT_PROOFS)/$(1)_$$task.log || { tail -n 20 $(MUTANT_PROOFS)/$(1)_$$task.log; exit 1; }; \
	  echo "$(1) $$task: $$(grep -o 'DONE (.*' $(MUTANT_PROOFS)/$(1)_$$task.log), $$(grep -o '[0-9]*:[0-9]*:[0-9]* ([0-9]*)$$' $(MUTANT_PROOFS)/$(1)_$$task.log | head -n 1)"; \
	done
endef

# The mutants as sign-off draws them
MUTANT_VALID_RESET  := "s/output_valid <= 1'b0;/output_valid <= access_valid;/"
MUTANT_SECOND_RESET := "s/read_second <= '0;/read_second <= SECOND_BITS'(1) << 57;/"

# Bad inputs: the lost reset moved to read_first, and bit 57 inverted at
# every load of read_second
MUTANT_FIRST_RESET := "s/read_first <= '0;/read_first <= first_next;/"
MUTANT_SECOND_LOAD := "s/read_second <= second_next;/read_second <= second_next ^ (SECOND_BITS'(1) << 57);/"

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs:
	rm -rf $(MUTANT_PROOFS)/valid_reset_released* $(MUTANT_PROOFS)/valid_reset_deep* $(MUTANT_PROOFS)/second_reset_released* \
	  $(MUTANT_PROOFS)/second_reset_deep* $(MUTANT_COPIES)/valid_reset $(MUTANT_COPIES)/second_reset
	$(call mutant_copy,valid_reset,$(MUTANT_VALID_RESET))
	$(call mutant_copy,second_reset,$(MUTANT_SECOND_RESET))
	$(call mutant_runs,valid_reset,released deep,valid_reset,PASS)
	$(call mutant_runs,second_reset,released_lanes released_sums,second_reset,PASS)
	$(call mutant_runs,second_reset,deep_lanes deep_sums,second_reset,PASS)
	@echo "mutant-proofs: PASS, both mutants are unobservable at the ports in both settings"

# Log $(1) must name an assertion of file $(2) whose text matches the
# extended expression $(3) as failed
define mutant_failed
	lines=$$(grep -n -E '$(3)' tests/formal/mutants/$(2) | cut -d: -f1 | paste -s -d '|'); \
	  grep -E "failed assertion .* at $(2):($$lines)\." $(MUTANT_PROOFS)/$(1).log | head -n 1
endef

# Each miter must fail on a bad input, at the assertion named
mutant-proofs-selftest:
	rm -rf $(MUTANT_PROOFS)/valid_reset_read_first_reset* $(MUTANT_PROOFS)/valid_reset_one_edge_reset* \
	  $(MUTANT_PROOFS)/second_reset_first_reset_lanes* $(MUTANT_PROOFS)/second_reset_load_bit* \
	  $(MUTANT_COPIES)/valid_reset $(MUTANT_COPIES)/first_reset $(MUTANT_COPIES)/second_load
	$(call mutant_copy,valid_reset,$(MUTANT_VALID_RESET))
	$(call mutant_copy,first_reset,$(MUTANT_FIRST_RESET))
	$(call mutant_copy,second_load,$(MUTANT_SECOND_LOAD))
	$(call mutant_runs,valid_reset,read_first_reset,first_reset,FAIL)
	$(call mutant_runs,valid_reset,one_edge_reset,valid_reset,FAIL)
	$(call mutant_runs,second_reset,first_reset_lanes,first_reset,FAIL)
	$(call mutant_runs,second_reset,load_bit,second_load,FAIL)
	$(call mutant_failed,valid_reset_read_first_reset,bms_valid_reset_miter.sv,assert \(mutant_first == design_first\))
	$(call mutant_failed,valid_reset_one_edge_reset,bms_valid_reset_miter.sv,assert \(mutant_(first|second) == design_(first|second)\))
	$(call mutant_failed,second_reset_first_reset_lanes,bms_second_reset_lanes.svh,assert \(mutant_ref_first == design_ref_first\))
	$(call mutant_failed,second_reset_load_bit,bms_second_reset_miter.sv,assert \(mutant_res_(sum|valid|tag|error) == design_res_(sum|valid|tag|error)\))
	@echo "mutant-proofs-selftest: PASS, each miter failed on its bad input"
