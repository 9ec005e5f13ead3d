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

# Revision B's RTL comes from the release 1.5 commit, with that commit's own
# file list. With its ID fields set to this tree's, it must equal the
# released setting's netlist. As released it must differ from the netlist in
# exactly the read-data bits in which the two IDs differ. Any other ending,
# a missing base or no answer from the equivalence checker included, fails.
REVB_COMMIT  := d8bc445fa3002af7ecf9923ec94a36d8a2f9bb83
REVB_ID      := 0xB0000101
REVB_ID_FILE := rtl/bms_axi_regs.sv
REVC_ID      := 0xB0000200
REV_WORK     := $(GRADE_BUILD)/revision
REV_POINT    := s_axi_rdata

.PHONY: equiv-revision-b equiv-revision-b-selftest equiv-revision

equiv-revision-b: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory equiv-revision REV_CASE=c REV_SET_ID=$(REVC_ID)
	$(MAKE) --no-print-directory equiv-revision REV_CASE=b REV_BASE_ID=$(REVB_ID)
	@echo "equiv-revision-b: PASS, equal with ID $(REVC_ID) and different in exactly the expected read-data bits as released"

# One proof. REV_CASE names its folder and REV_COMMIT the base. REV_SET_ID,
# if given, is written into the base's ID fields first. REV_BASE_ID, if
# given, is the ID that the base reads, and the proof must then fail at
# exactly the bits of REV_POINT in which it differs from REVC_ID. Without
# it the proof must pass.
REV_CASE    ?= c
REV_COMMIT  ?= $(REVB_COMMIT)
REV_SET_ID  ?=
REV_BASE_ID ?=
REV_BUDGET  ?= $(EQUIV_BUDGET_S)
REV_DIR     := $(REV_WORK)/$(REV_CASE)
REV_BITS     = $(shell python3 -c 'x = $(REV_BASE_ID) ^ $(REVC_ID); print(*(bit for bit in range(32) if x >> bit & 1))')

equiv-revision: $(SYNTH_NETLIST)
	$(if $(RTL_DEFINES),$(error $@: the deep part has no revision B))
	rm -rf $(REV_DIR) $(REV_DIR).log
	mkdir -p $(REV_DIR)
# Base RTL
	git cat-file -e '$(REV_COMMIT)^{commit}' 2>/dev/null \
	  || { echo "$@: FAIL, no commit $(REV_COMMIT) for the base RTL"; exit 1; }
	git archive --format=tar $(REV_COMMIT) design.json rtl | tar -xf - -C $(REV_DIR)
	python3 -c 'import json; print(*json.load(open("$(REV_DIR)/design.json"))["files"], sep="\n")' \
	  | sed 's|^|$(REV_DIR)/|' > $(REV_DIR)/files
# ID fields, each declared once and set to the new value
	if [ -n "$(REV_SET_ID)" ]; then \
	  id=$(REV_SET_ID); file=$(REV_DIR)/$(REVB_ID_FILE); cp $$file $$file.orig; \
	  sed -i -E -e "s/(BLOCK_CODE +=) 16'h[0-9A-Fa-f]{4};/\1 16'h$${id:2:4};/" \
	    -e "s/(RTL_REVISION +=) 8'h[0-9A-Fa-f]{2};/\1 8'h$${id:6:2};/" \
	    -e "s/(METAL_REVISION +=) 8'h[0-9A-Fa-f]{2};/\1 8'h$${id:8:2};/" $$file; \
	  declared=$$(grep -cE "localparam .*\b(BLOCK_CODE|RTL_REVISION|METAL_REVISION) +=" $$file || true); \
	  set=$$(grep -cE "(BLOCK_CODE += 16'h$${id:2:4}|RTL_REVISION += 8'h$${id:6:2}|METAL_REVISION += 8'h$${id:8:2});" $$file || true); \
	  [ $$declared = 3 ] && [ $$set = 3 ] \
	    || { echo "$@: FAIL, the ID fields of $$file were not set to $$id ($$declared declared, $$set set)"; exit 1; }; \
	  ! cmp -s $$file $$file.orig || { echo "$@: FAIL, setting ID $$id left $$file unchanged"; exit 1; }; \
	fi
# Proof
	$(EQUIV_RUN) --top $(TOP) --netlist $(SYNTH_NETLIST) --work $(REV_DIR)/equiv \
	  --clock clk --clock aclk --budget $(REV_BUDGET) --threads $(SYNTH_THREADS) \
	  $(foreach bit,$(if $(REV_BASE_ID),$(REV_BITS)),--expect-differ '$(REV_POINT)[$(bit)]') \
	  $$(cat $(REV_DIR)/files) > $(REV_DIR).log 2>&1 \
	  || { grep -E 'Verdict|^equiv' $(REV_DIR).log || tail -n 5 $(REV_DIR).log; exit 1; }
	grep -E 'Verdict|^equiv' $(REV_DIR).log

# Bad bases. Each must fail the proof with its own message.
REV_SELFTEST := $(REV_WORK)/selftest

define rev_bad
	! $(MAKE) --no-print-directory equiv-revision REV_CASE=selftest/$(1) $(2) > $(REV_SELFTEST)/$(1).out 2>&1
	grep -E '^equiv[-a-z]*: FAIL' $(REV_SELFTEST)/$(1).out | grep -F '$(3)'
endef

equiv-revision-b-selftest: $(SYNTH_NETLIST)
	rm -rf $(REV_SELFTEST)
	mkdir -p $(REV_SELFTEST)
	$(call rev_bad,no_commit,REV_COMMIT=0123456789abcdef0123456789abcdef01234567 REV_BASE_ID=$(REVB_ID),no commit)
	$(call rev_bad,unchanged,REV_SET_ID=$(REVB_ID),setting ID $(REVB_ID) left)
	$(call rev_bad,id_0xB0000301,REV_SET_ID=0xB0000301 REV_BASE_ID=$(REVB_ID),expected to differ but equal: $(REV_POINT)[9])
	$(call rev_bad,id_0xB0010200,REV_SET_ID=0xB0010200 REV_BASE_ID=$(REVB_ID),unexpected differing points: $(REV_POINT)[16])
	$(call rev_bad,equal,REV_SET_ID=$(REVC_ID) REV_BASE_ID=$(REVB_ID),expected to differ but equal: $(REV_POINT)[0] $(REV_POINT)[8] $(REV_POINT)[9])
	$(call rev_bad,no_answer,REV_BASE_ID=$(REVB_ID) REV_BUDGET=1,gave no answer)
	@echo "equiv-revision-b-selftest: PASS, every bad base failed the check"

# ============================================================================
# Mutant of the ID decode
# ============================================================================

# The mutant draw's ID decode stuck at 0 survives the bench, as every gate
# that the decode feeds takes a tie-low input while the metal revision is
# 0x00. The netlist must therefore equal the mutated RTL at every output
# and SRAM pin. With metal revision 0x01 the same mutant must differ at
# s_axi_rdata[0] alone, which shows that the proof sees the decode.
MUTANT_ID_WORK := $(GRADE_BUILD)/mutant_id_select
MUTANT_ID_SED  := 's/assign id_select = (read_word == ID);/assign id_select = 1'"'"'b0;/'

.PHONY: equiv-mutant-id-select
equiv-mutant-id-select: $(SYNTH_NETLIST)
	$(if $(RTL_DEFINES),$(error $@: the deep part has no metal revision cells))
	rm -rf $(MUTANT_ID_WORK)
	mkdir -p $(MUTANT_ID_WORK)
	cp -r rtl $(MUTANT_ID_WORK)/
	sed -i $(MUTANT_ID_SED) $(MUTANT_ID_WORK)/rtl/bms_axi_regs.sv
	test $$(diff rtl/bms_axi_regs.sv $(MUTANT_ID_WORK)/rtl/bms_axi_regs.sv | grep -c '^>') -eq 1
	$(EQUIV_RUN) --top $(TOP) --netlist $(SYNTH_NETLIST) --work $(MUTANT_ID_WORK)/equiv \
	  --clock clk --clock aclk --budget $(EQUIV_BUDGET_S) --threads $(SYNTH_THREADS) \
	  $(addprefix $(MUTANT_ID_WORK)/,$(RTL_FILES)) > $(MUTANT_ID_WORK)/equiv.log 2>&1 \
	  || { grep -E 'Verdict|^equiv' $(MUTANT_ID_WORK)/equiv.log || tail -n 5 $(MUTANT_ID_WORK)/equiv.log; exit 1; }
	grep -E 'Verdict|^equiv' $(MUTANT_ID_WORK)/equiv.log
	$(MAKE) --no-print-directory eco-synth
	$(EQUIV_RUN) --top $(TOP) --netlist $(ECO_SYNTH_DIR)/$(TOP).v --work $(MUTANT_ID_WORK)/equiv_metal \
	  --clock clk --clock aclk --budget $(EQUIV_BUDGET_S) --threads $(SYNTH_THREADS) \
	  --define BMS_METAL_REVISION=1 --expect-differ 's_axi_rdata[0]' \
	  $(addprefix $(MUTANT_ID_WORK)/,$(RTL_FILES)) > $(MUTANT_ID_WORK)/equiv_metal.log 2>&1 \
	  || { grep -E 'Verdict|^equiv' $(MUTANT_ID_WORK)/equiv_metal.log || tail -n 5 $(MUTANT_ID_WORK)/equiv_metal.log; exit 1; }
	grep -E 'Verdict|^equiv' $(MUTANT_ID_WORK)/equiv_metal.log
	@echo "equiv-mutant-id-select: PASS, the mutant equals the netlist at metal revision 0x00 and differs at s_axi_rdata[0] alone at 0x01"
