# ============================================================================
# scanfunc.mk
# Scan shift, test mode exit and functional traffic on a netlist
# ============================================================================

# Each test shifts every chain of the part's routed netlist, leaves test
# mode and then runs that bench test. The cases test replays the C model's
# records, sums included. None of these tests reads ID, so revision B's
# netlists pass them as well as revision C's.
SCAN_FUNC_DIR     := build/scan_func/$(GRADE_NAME)
SCAN_FUNC_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_FUNC_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.tsv
SCAN_FUNC_ORDER   ?= $(FLOW_RESULTS)/scan_chain_order.tsv
SCAN_FUNC_TESTS   ?= cases corners surfaces errors
SCAN_FUNC_SEED    ?= 1

# The self-test breaks the first clk chain and the aclk chain, whose bench
# clock runs at half the rate of the others
SCAN_FUNC_BROKEN ?= 0 7

SCAN_FUNC_RUN = python3 scripts/scan_func_sim.py --netlist $(SCAN_FUNC_NETLIST) --chains $(SCAN_FUNC_CHAINS) \
  --sram $(GRADE_SRAM) --period-ps $(GRADE_PERIOD_PS) --seed $(SCAN_FUNC_SEED) \
  $(addprefix --define ,$(RTL_DEFINES)) --command '$(SIM_RUN) -f {filelist} --top {top}'

.PHONY: scan-func scan-func-selftest

scan-func:
	rm -rf $(SCAN_FUNC_DIR)/run
	for test in $(SCAN_FUNC_TESTS); do \
	  $(SCAN_FUNC_RUN) --test $$test --work $(SCAN_FUNC_DIR)/run/$$test || exit 1; \
	done
	@echo "scan-func: PASS, $(words $(SCAN_FUNC_TESTS)) tests after the scan shift ($(SCAN_FUNC_TESTS))"

# Each broken chain must fail, and every other chain must pass
scan-func-selftest:
	rm -rf $(SCAN_FUNC_DIR)/selftest
	for chain in $(SCAN_FUNC_BROKEN); do \
	  result=$(SCAN_FUNC_DIR)/selftest/chain_$$chain.txt; \
	  mkdir -p $(SCAN_FUNC_DIR)/selftest; \
	  ! $(SCAN_FUNC_RUN) --test $(firstword $(SCAN_FUNC_TESTS)) --order $(SCAN_FUNC_ORDER) \
	    --break-chain $$chain --work $(SCAN_FUNC_DIR)/selftest/chain_$$chain > $$result || exit 1; \
	  grep -E '^(scan-func: chain|SCAN chain [0-9]+ .*FAIL|scan-func: FAIL)' $$result; \
	  grep -q "^SCAN chain $$chain on .*, FAIL$$" $$result || exit 1; \
	  test $$(grep -c '^SCAN chain .*, PASS$$' $$result) -eq $$(( $$(grep -vc '^#' $(SCAN_FUNC_CHAINS)) - 1 )) || exit 1; \
	  grep -q '^scan-func: FAIL' $$result || exit 1; \
	done
	@echo "scan-func-selftest: PASS, each broken chain ($(SCAN_FUNC_BROKEN)) failed the run alone as intended"
