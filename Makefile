# ============================================================================
# Makefile
# Baeza-BMS build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP     := baeza_bms

include mk/grade.mk

SIGNOFF := signoff run $(GRADE_CONFIG)

# Installed flow scripts and kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk
include mk/checks.mk
include mk/eco.mk
include mk/bench.mk
include mk/scanfunc.mk
include mk/revb.mk
include mk/rel17.mk
include mk/mutants.mk

.PHONY: FORCE all help model bench sim reset-x ci signoff clean

FORCE:

all: place

help:
	@echo "model      C model self-test and directed cases"
	@echo "bench      sign-off's design and bench checks on the RTL"
	@echo "sim        one bench run in the simulator (TEST=, SEED=)"
	@echo "bench-deep-selftest  deep-buffer tests fail on the released RTL; bench and RTL checks fire on broken inputs"
	@echo "reset-x    four-state check of control outputs after reset"
	@echo "reset-hold  the AXI reset's response enable against legal and late-sampled pulses"
	@echo "formal     proof that no lookup takes a failed fill's error"
	@echo "gating-proof  proofs that gated SRAM reads feed only used texels"
	@echo "gating-check  checker of gated SRAM reads and writes in every bench run"
	@echo "synth      synthesis;  equiv  netlist against the RTL"
	@echo "floorplan  place  cts  route  final   layout stages"
	@echo "flow-ci    layout through global placement with its checks"
	@echo "views      GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC"
	@echo "route-checks  slices, scan shift, VT share, utilization, clocks, reset reach, port registers, spares"
	@echo "spare-check  spare-report  spare-map   spare groups: check, report, picture"
	@echo "ci         what CI runs on every landing"
	@echo "activity   workload counts of SRAM accesses and register loads"
	@echo "power      sign-off's power check, by unit and cell class"
	@echo "signoff    clean rebuild to GDS and the full sign-off"
	@echo "revb       revision B: release 1.5's base and metal-only ECO, rebuilt from its commits, with its digests and checks"
	@echo "eco        a metal-only change of revision C's release layout (by default bit 0 of the metal revision)"
	@echo "eco-views  views of the changed layout, compared with the start layout's"
	@echo "eco-checks  the own route checks on the changed layout"
	@echo "scan-func  scan shift, test mode exit and functional tests on the routed netlist"
	@echo "bench-revision-b-selftest  every bench run that reads ID fails on revision B's RTL"
	@echo "equiv-revision-b  the netlist against revision B's RTL: equal with revision C's ID, and differing in ID's bits only"
	@echo "views-lef  the abstract LEF against the part's released LEF"
	@echo "mutant-proofs  proofs that the surviving mutants of the footprint buffer are unobservable at the ports"
	@echo "equiv-mutant-id-select  proof that the ID decode's surviving mutant is unobservable at metal revision 0x00"

# ============================================================================
# Model and cases
# ============================================================================

model:
	$(MAKE) -C model test cases BUILD=$(abspath build/model)

# ============================================================================
# Simulation
# ============================================================================

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["files"]))')
SIM_DEFINES := $(addprefix -D,$(RTL_DEFINES))
SIM_MODELS  := $(sort $(wildcard tb/models/*.sv))
TEST        ?= workload
SEED        ?= 1

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

sim:
	$(SIM_RUN) $(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) -Itb --top $(TOP)_tb \
	  --seed $(SEED) +test=$(TEST) +seed=$(SEED)

# The deep-buffer part's tests pass on its RTL and must each fail on the
# released RTL, which the bench then judges with the deep part's model.
# The bench's check of slot reuse must fire with a model of two slots a
# half, and each broken copy of the deep RTL must trip its assertion.
DEEP_DESIGN   := designs/baeza_bms_deep.json
DEEP_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))')
DEEP_DEFINES  := $(shell python3 -c 'import json; print(" ".join(f"-D{k}={v}" for k, v in json.load(open("$(DEEP_DESIGN)"))["defines"].items()))')
RELEASED_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DEEP_TESTS    := resident replace back_to_back fill_error clears resets latency interleaved
DEEP_SELFTEST := build/bench_deep_selftest
DEEP_SIM       = $(SIM_RUN) $(1) $(SIM_MODELS) $(2) $(BENCH_FILES) -Itb --top $(TOP)_tb --seed 1 +test=$(3) +seed=1

# Broken copy $(1) from sed script $(2), run with test $(4), must trip the
# assertion of text $(3)
define deep_fault
	mkdir -p $(DEEP_SELFTEST)/$(1)
	cp -r rtl $(DEEP_SELFTEST)/$(1)/
	sed -i $(2) $(DEEP_SELFTEST)/$(1)/rtl/bms_fill_seq.sv
	! cmp -s rtl/bms_fill_seq.sv $(DEEP_SELFTEST)/$(1)/rtl/bms_fill_seq.sv
	! $(call DEEP_SIM,$(DEEP_DEFINES),$(addprefix $(DEEP_SELFTEST)/$(1)/,$(DEEP_RTL)),$(4)) > $(DEEP_SELFTEST)/$(1)/run.log 2>&1
	line=$$(grep -n -F '$(3)' $(DEEP_SELFTEST)/$(1)/rtl/bms_fill_seq.sv | cut -d: -f1); \
	  grep -q "bms_fill_seq.sv:$$line:" $(DEEP_SELFTEST)/$(1)/run.log; \
	  echo "bench-deep-selftest: broken copy $(1) tripped the assertion at bms_fill_seq.sv:$$line as intended"
endef

.PHONY: bench-deep-selftest
bench-deep-selftest:
	rm -rf $(DEEP_SELFTEST)
	mkdir -p $(DEEP_SELFTEST)
	for test in $(DEEP_TESTS); do \
	  $(call DEEP_SIM,$(DEEP_DEFINES),$(DEEP_RTL),deep_$$test) > $(DEEP_SELFTEST)/deep_$$test.log 2>&1 && \
	    grep -q '^BENCH PASS' $(DEEP_SELFTEST)/deep_$$test.log || { echo "bench-deep-selftest: deep_$$test fails on the deep RTL"; exit 1; }; \
	  $(call DEEP_SIM,-DBMS_TB_DEEP_BUFFER,$(RELEASED_RTL),deep_$$test) > $(DEEP_SELFTEST)/released_$$test.log 2>&1 || true; \
	  grep -q '^BENCH FAIL' $(DEEP_SELFTEST)/released_$$test.log || { echo "bench-deep-selftest: deep_$$test did not fail on the released RTL"; exit 1; }; \
	  echo "bench-deep-selftest: deep_$$test passed on the deep RTL and failed on the released RTL, first at $$(grep -m1 -o '\[cycle .*' $(DEEP_SELFTEST)/released_$$test.log)"; \
	done
	$(call DEEP_SIM,$(DEEP_DEFINES) -DBMS_TB_HALF_SLOTS=2,$(DEEP_RTL),deep_resident) > $(DEEP_SELFTEST)/two_slots.log 2>&1 || true
	grep -q 'allocated again while the command that filled it is queued' $(DEEP_SELFTEST)/two_slots.log
	@echo "bench-deep-selftest: the bench's check of slot reuse fired with two slots a half, first at $$(grep -m1 -o '\[cycle .*allocated again.*' $(DEEP_SELFTEST)/two_slots.log)"
	$(call deep_fault,surface_kept,'s/ | (ref_surface_written & ~ref_written_q)//; s/ | (tgt_surface_written & ~tgt_written_q)//',g_lookup_slots.surface_changed,deep_clears)
	$(call deep_fault,pointer_stuck,"s/alloc_pointer_q\[i\] + 3'd1/alloc_pointer_q[i]/",alloc[t] && fill_busy_q[t],deep_resident)
	$(call deep_fault,ahead_ignored,'s/alloc_before_q\[T\] ? same_before_q\[b\] : key_match_q\[T\]/key_match_q[T]/',tag_key_q[t] == tag_key_q[u],deep_back_to_back)
	grep -q 'the design lost that tag or gives the footprint a second one' $(DEEP_SELFTEST)/ahead_ignored/run.log
	@echo "bench-deep-selftest: the bench's check of a second tag fired on broken copy ahead_ignored, first at $$(grep -m1 -o '\[cycle .*second one' $(DEEP_SELFTEST)/ahead_ignored/run.log)"
	@echo "bench-deep-selftest: PASS"

# Control outputs must be known after reset in four-state simulation. The
# second run breaks the check on purpose and must fail.
reset-x:
	mkdir -p build/reset_x
	$(SIM_RUN) $(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) tests/reset_x/bms_reset_x_tb.sv \
	  --top bms_reset_x_tb --seed 1 > build/reset_x/run.log 2>&1 || true
	grep -q "^RESET X CHECK PASS" build/reset_x/run.log
	$(SIM_RUN) $(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) tests/reset_x/bms_reset_x_tb.sv \
	  --top bms_reset_x_tb --seed 1 +break_check > build/reset_x/broken.log 2>&1 || true
	! grep -q "^RESET X CHECK PASS" build/reset_x/broken.log
	@echo "reset-x: PASS (and the broken check failed as intended)"

# The AXI reset's response enable against legal pin pulses, with each first
# stage also sampling one edge late. Two broken copies must fail: the enable
# taken from the pin and the synchronized reset alone, and the second
# synchronizer's first stage moved onto aclk.
RESET_HOLD     := build/reset_hold
RESET_HOLD_SIM  = $(SIM_RUN) $(SIM_MODELS) $(1) tests/reset_hold/bms_reset_hold_tb.sv --top bms_reset_hold_tb --seed 1

# Broken copy $(1) of the synchronizer from sed script $(2), which must fail
define reset_hold_bad
	mkdir -p $(RESET_HOLD)/$(1)
	sed $(2) rtl/bms_reset_sync.sv > $(RESET_HOLD)/$(1)/bms_reset_sync.sv
	! cmp -s rtl/bms_reset_sync.sv $(RESET_HOLD)/$(1)/bms_reset_sync.sv
	$(call RESET_HOLD_SIM,$(RESET_HOLD)/$(1)/bms_reset_sync.sv) > $(RESET_HOLD)/$(1).log 2>&1 || true
	grep '^RESET HOLD FAIL' $(RESET_HOLD)/$(1).log
endef

.PHONY: reset-hold
reset-hold:
	rm -rf $(RESET_HOLD)
	mkdir -p $(RESET_HOLD)
	$(call RESET_HOLD_SIM,rtl/bms_reset_sync.sv) > $(RESET_HOLD)/run.log 2>&1
	grep '^RESET HOLD PASS' $(RESET_HOLD)/run.log
	$(call reset_hold_bad,pin_only,'s/rst_in_n & sample_or_test & rst_out_n/rst_in_n \& rst_out_n/')
	$(call reset_hold_bad,first_on_aclk,'s/always_ff @(posedge sample_clk)/always_ff @(posedge clk)/')
	@echo "reset-hold: PASS (the enable from the pin alone and the first stage on aclk both failed)"

# Counts of what the workload's SRAM edges and register loads carry, from
# a monitor bound in beside the bench
.PHONY: activity
activity:
	mkdir -p build/activity
	$(SIM_RUN) $(SIM_DEFINES) $(SIM_MODELS) $(RTL_FILES) tests/power/activity_monitor.sv $(BENCH_FILES) \
	  -Itb --top $(TOP)_tb --seed 1 +test=workload +seed=1 > build/activity/run.log
	grep -q "^BENCH PASS" build/activity/run.log
	grep "^ACTIVITY" build/activity/run.log

# ============================================================================
# Power
# ============================================================================

# Sign-off's power check on the final layout, then its instances by unit
POWER_OUT ?= $(GRADE_SIGNOFF)/power

.PHONY: power
power:
	$(SIGNOFF) --only power --out $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_OUT)/power/instances.tsv $(FLOW_RESULTS)/6_final.v \
	  --activity $(POWER_OUT)/activity/activity.tcl > $(POWER_OUT)/breakdown.txt
	head -n 24 $(POWER_OUT)/breakdown.txt

# ============================================================================
# Formal
# ============================================================================

# The hand-over proof runs on the RTL, then on a copy whose error clear no
# longer masks the tag match. That copy must fail, or the proof is vacuous.
FORMAL        := build/formal
FORMAL_BROKEN := $(FORMAL)/broken

.PHONY: formal
formal:
	rm -rf $(FORMAL)
	sby -f --prefix $(FORMAL)/hand_over tests/formal/hand_over.sby prove cover
	mkdir -p $(FORMAL_BROKEN)/tb
	cp -r rtl tests $(FORMAL_BROKEN)/
	cp -r tb/models $(FORMAL_BROKEN)/tb/
	sed -i 's/ & ~error_clear\[2\*b+h\]//' $(FORMAL_BROKEN)/rtl/bms_fill_seq.sv
	! grep -q 'error_clear\[2\*b+h\]' $(FORMAL_BROKEN)/rtl/bms_fill_seq.sv
	cd $(FORMAL_BROKEN) && sby -f -d run tests/formal/hand_over.sby prove > run.log 2>&1 || true
	grep -q 'DONE (FAIL' $(FORMAL_BROKEN)/run.log
	grep 'failed assertion' $(FORMAL_BROKEN)/run.log
	@echo "formal: PASS under the environment's assumptions (and the broken copy failed as intended)"

# ============================================================================
# CI and sign-off
# ============================================================================

include mk/ci.mk

# A clean build of the part's layout from this tree, its views, the own
# checks and their self-tests, then the whole sign-off run
# (SIGNOFF_ARGS=--record renews runs/signoff.csv). Revision C of the three
# released parts and the deep-buffer part are built alike; revision B has
# targets of its own.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(GRADE_BUILD)
	$(MAKE) final views
	$(MAKE) layout-digest
	$(MAKE) grt-check
	$(MAKE) grt-reserve
	$(MAKE) route-checks check-selftest reset-x reset-hold model
	$(MAKE) scan-func scan-func-selftest
	$(SIGNOFF) $(SIGNOFF_ARGS) --out $(GRADE_SIGNOFF)/full
	$(MAKE) --no-print-directory drop-share

# The layout against the part's release digest, where it has one
.PHONY: layout-digest
layout-digest:
	$(if $(wildcard $(GRADE_LAYOUT_DIGEST)),python3 scripts/layout_digest.py check $(FLOW_RESULTS)/6_final.def $(GRADE_LAYOUT_DIGEST),@echo "layout-digest: $(GRADE_LAYOUT_DIGEST) not written yet")

# Each rail's static drop in a sign-off report against the block's share,
# which sign-off's own limit of 3% does not hold
DROP_SHARE_REPORT ?= $(GRADE_SIGNOFF)/full/report.json
DROP_SHARE_RUN = python3 scripts/drop_share.py $(addprefix --share ,$(GRADE_DROP_SHARE))

.PHONY: drop-share
drop-share:
	$(DROP_SHARE_RUN) $(DROP_SHARE_REPORT)

clean:
	rm -rf build/$(TOP) build/$(TOP)_fast build/$(TOP)_compact build/$(TOP)_deep build/model build/reset_x build/signoff

# ============================================================================
# Layout picture for the README
# ============================================================================

# The picture of the latest layout stage, scaled down for the README
PICTURE_FROM ?= $(firstword $(wildcard $(FLOW_REPORTS)/final.png) $(FLOW_REPORTS)/place.png)

.PHONY: picture
picture:
	convert $(PICTURE_FROM) -resize 640x -colors 32 -strip doc/images/layout$(if $(VARIANT),_$(VARIANT)).png

# ============================================================================
# Self-test of the own checks
# ============================================================================

# Each own check runs once on a broken copy of the routed layout, and the
# clock report on the placed database, which has no tree, and each must
# fail there. A check that passes a broken input fails this target.
SELFTEST := $(GRADE_BUILD)/selftest

# On an ECO'd layout the spare check takes the change list, and must fail
# on a list that names one more spare, which drives nothing and is tied.
# The views' comparison with the base must fail on a table with one figure
# of a port that the change does not reach made 20 ps better.
SPARE_USED_ARG = $(if $(SPARE_USED),--used $(SPARE_USED))
define eco_selftest
	{ cat $(SPARE_USED); \
	  echo "spare extra inv $$(grep -o 'spare_[a-z0-9_]*_inv_0 ' $(FLOW_RESULTS)/6_final.def | sort -u | grep -v -F -f <(awk '$$1 == "spare" { print $$4 }' $(SPARE_USED)) | head -n 1)"; \
	} > $(SELFTEST)/bad_used.eco
	! python3 scripts/spare_cells.py check --vars $(FLOW_VARS).sh --used $(SELFTEST)/bad_used.eco \
	  $(FLOW_RESULTS)/6_final.def > $(SELFTEST)/spare_used.txt
	grep -q '^FAIL  used .* drives nothing; .*/A is tied or undriven' $(SELFTEST)/spare_used.txt
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "ss" && $$2 == "fill_req_ready" && $$3 == "setup" { $$5 -= 20 } 1' \
	  $(VIEWS_CHECK)/base_port_timing.tsv > $(SELFTEST)/base_port_timing.tsv
	! python3 scripts/port_timing.py compare --work $(VIEWS_CHECK) --corners ss ff --table $(SELFTEST)/base_port_timing.tsv \
	  --both-ways --tolerance $(ECO_NEAR_TOLERANCE) --named '$(ECO_PORTS_LOGIC)' > $(SELFTEST)/eco_port_timing.txt
	grep -q '^FAIL ss fill_req_ready setup (clk)' $(SELFTEST)/eco_port_timing.txt
endef

# Bit 0's tie-high cell 20 um east of where the flow put it, far enough
# from its gate on whichever side the draw put it
define tie_cells_selftest
	awk '$$2 == "u_axi_regs.u_metal_revision.g_bit\\[0\\].u_tie_high" && $$5 == "PLACED" { $$7 += 20000 } 1' \
	  $(FLOW_RESULTS)/6_final.def > $(SELFTEST)/bad_tie.def
	! python3 scripts/tie_cells.py --vars $(FLOW_VARS).sh $(TIE_CELL_LIMIT) --report $(SELFTEST)/tie_cells.txt \
	  $(SELFTEST)/bad_tie.def > /dev/null
	grep -qE '^ +0  tie_high .* over$$' $(SELFTEST)/tie_cells.txt
endef

.PHONY: check-selftest
check-selftest:
	rm -rf $(SELFTEST)
	python3 scripts/make_bad_inputs.py --def $(FLOW_RESULTS)/6_final.def \
	  --netlist $(FLOW_RESULTS)/6_final.v --sites $(FLOW_RESULTS)/slice_sites.tsv \
	  --order $(FLOW_RESULTS)/scan_chain_order.tsv --lef $(VIEWS_DIR)/baeza_bms.lef \
	  --liberty $(VIEWS_DIR)/baeza_bms_ss.lib --out $(SELFTEST)
	! python3 scripts/check_vt_share.py $(SELFTEST)/bad_vt.def > $(SELFTEST)/vt.txt
	! python3 flow/slice_report.py --sites $(FLOW_RESULTS)/slice_sites.tsv \
	  --def $(SELFTEST)/bad_slice.def --report $(SELFTEST)/slice.txt > /dev/null
	! python3 flow/check_floorplan.py --vars $(FLOW_VARS).sh --stage route \
	  --report $(SELFTEST)/floorplan.txt $(SELFTEST)/bad_orient.def > /dev/null
	! python3 scripts/scan_shift_sim.py --netlist $(SELFTEST)/bad_chain.v \
	  --chains $(FLOW_RESULTS)/scan_chains.tsv --work $(SELFTEST)/scan --sram $(GRADE_SRAM) \
	  --command '$(SIM_RUN) -f {filelist} --top {top}' > $(SELFTEST)/scan.txt
	! FLOW_VARS=$(FLOW_VARS).tcl FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  FLOW_CORNER=slow FLOW_REPORT=$(SELFTEST)/clocks.txt \
	  $(PNR_EXE) -no_init -exit flow/clock_report.tcl > $(SELFTEST)/clocks.log 2>&1
	! $(call flow_reset_reach,$(SELFTEST)/bad_reset.v,$(SELFTEST)/reset_reach.txt) > $(SELFTEST)/reset_reach.log 2>&1
	! $(call flow_port_registers,$(SELFTEST)/bad_port.def,$(SELFTEST)/port_registers.txt) > $(SELFTEST)/port_registers.log 2>&1
	grep -qE ", [1-9][0-9]* beyond" $(SELFTEST)/port_registers.txt
	! python3 scripts/spare_cells.py check --vars $(FLOW_VARS).sh $(SPARE_USED_ARG) $(SELFTEST)/bad_spare_size.def > $(SELFTEST)/spare_size.txt
	grep -q '^FAIL  groups .*is XOR2x2_ASAP7_75t_R, not XOR2x1_ASAP7_75t_R' $(SELFTEST)/spare_size.txt
	! python3 scripts/spare_cells.py check --vars $(FLOW_VARS).sh $(SPARE_USED_ARG) $(SELFTEST)/bad_spare_tie.def > $(SELFTEST)/spare_tie.txt
	grep -q '^FAIL  inputs .* 1 not on a' $(SELFTEST)/spare_tie.txt
	! python3 scripts/spare_cells.py check --vars $(FLOW_VARS).sh $(SPARE_USED_ARG) $(SELFTEST)/bad_spare_gap.def > $(SELFTEST)/spare_gap.txt
	grep -q '^FAIL  coverage     middle ' $(SELFTEST)/spare_gap.txt
	$(if $(SPARE_USED),$(eco_selftest))
	python3 scripts/layout_digest.py write $(FLOW_RESULTS)/6_final.def $(SELFTEST)/layout.digest --source "self-test"
	python3 scripts/layout_digest.py check $(FLOW_RESULTS)/6_final.def $(SELFTEST)/layout.digest > $(SELFTEST)/digest_good.txt
	! python3 scripts/layout_digest.py check $(SELFTEST)/bad_slice.def $(SELFTEST)/layout.digest > $(SELFTEST)/digest.txt
	grep -q '^layout_digest: FAIL .* is not the layout of' $(SELFTEST)/digest.txt
	! python3 scripts/layout_digest.py check $(SELFTEST)/bad_wire.def $(SELFTEST)/layout.digest > $(SELFTEST)/digest_wire.txt
	grep -q '^layout_digest: FAIL .* but not its wiring' $(SELFTEST)/digest_wire.txt
	! python3 scripts/check_vt_share.py $(FLOW_RESULTS)/6_final.def --max-cells 1000 > $(SELFTEST)/cells.txt
	grep -q '^FAIL .* over the limit of 1000' $(SELFTEST)/cells.txt
	python3 scripts/write_registers.py --vars $(FLOW_VARS).sh --report-only \
	  --report $(SELFTEST)/write_good.txt $(FLOW_RESULTS)/6_final.def > /dev/null
	! python3 scripts/write_registers.py --vars $(FLOW_VARS).sh \
	  --max-outside $$(awk '$$1 == "tgt" && NF == 4 { print $$3 }' $(SELFTEST)/write_good.txt) \
	  --report $(SELFTEST)/write.txt $(SELFTEST)/bad_write.def > /dev/null
	grep -q '^FAIL  tgt: [0-9]* write registers outside their channel' $(SELFTEST)/write.txt
	$(if $(GRADE_METAL_REVISION),$(tie_cells_selftest))
	mkdir -p $(SELFTEST)/grt
	echo "gcell edges over capacity: 3" > $(SELFTEST)/grt/grt_overflow.txt
	! $(MAKE) --no-print-directory grt-check FLOW_REPORTS=$(abspath $(SELFTEST)/grt) > $(SELFTEST)/grt.txt 2>&1
	grep -q '^grt-check: FAIL gcell edges over capacity: 3' $(SELFTEST)/grt.txt
	$(MAKE) --no-print-directory views-selftest
	$(MAKE) --no-print-directory drop-share-selftest
	@echo "check-selftest: every own check failed on its broken input"

# The drop share check on copies of a small sign-off report. A copy with
# every rail at its share must pass. One rail 0.001% above it, the last
# rail's item taken out, an ir check that failed or did not run, a drop that
# cannot be read and a missing report must each fail with their own message.
DROP_SHARE_FIXTURE  ?= tests/cases/drop_share/report.json
DROP_SHARE_SELFTEST  = $(SELFTEST)/drop_share
DROP_SHARE_FIRST     = $(firstword $(subst :, ,$(firstword $(GRADE_DROP_SHARE))))
DROP_SHARE_LAST      = $(firstword $(subst :, ,$(lastword $(GRADE_DROP_SHARE))))

# The fixture with every rail at its share, and rail $(1) raised by $(2)
# hundred-thousandths of a percent, as sign-off would print it
DROP_SHARE_COPY = ($$shares | split(" ") | map(split(":") | {key: ("drop/" + .[0]), value: .[1]}) | from_entries) as $$share \
  | .checks.ir.items |= map(.name as $$name | if $$share[$$name] == null then . \
      elif $$name == "drop/" + $$rail then .text |= sub("^[^ ]+"; ((($$share[$$name] | tonumber) * 100000 | round) + $$raise) / 100000 | tostring) \
      else .text |= sub("^[^ ]+"; $$share[$$name]) end) \
  | .checks.ir.figures.ir_drop_pct.value = ([.checks.ir.items[] | select(.name | startswith("drop/")) | .text | split(" ")[0] | tonumber] | max) \
  | .figures.ir_drop_pct = .checks.ir.figures.ir_drop_pct.value
drop_share_copy = jq --arg shares '$(GRADE_DROP_SHARE)' --arg rail '$(1)' --argjson raise $(2) '$(DROP_SHARE_COPY)' $(DROP_SHARE_FIXTURE)

.PHONY: drop-share-selftest
drop-share-selftest:
	rm -rf $(DROP_SHARE_SELFTEST)
	mkdir -p $(DROP_SHARE_SELFTEST)
	$(call drop_share_copy,,0) > $(DROP_SHARE_SELFTEST)/at_share.json
	$(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/at_share.json > $(DROP_SHARE_SELFTEST)/at_share.txt
	grep -q '^drop_share: PASS .* least margin 0.00000%$$' $(DROP_SHARE_SELFTEST)/at_share.txt

	$(call drop_share_copy,$(DROP_SHARE_FIRST),100) > $(DROP_SHARE_SELFTEST)/over.json
	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/over.json > $(DROP_SHARE_SELFTEST)/over.txt
	grep -q '^drop_share: FAIL $(DROP_SHARE_FIRST) 0.00100% above its share$$' $(DROP_SHARE_SELFTEST)/over.txt

	jq 'del(.checks.ir.items[] | select(.name == "drop/$(DROP_SHARE_LAST)"))' \
	  $(DROP_SHARE_SELFTEST)/at_share.json > $(DROP_SHARE_SELFTEST)/missing.json
	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/missing.json > $(DROP_SHARE_SELFTEST)/missing.txt
	grep -q '^drop_share: FAIL no drop/$(DROP_SHARE_LAST) in the ir check of ' $(DROP_SHARE_SELFTEST)/missing.txt

	jq '.checks.ir.status = "fail" | .checks.ir.items[0].status = "fail" | .verdict = "FAIL"' \
	  $(DROP_SHARE_SELFTEST)/at_share.json > $(DROP_SHARE_SELFTEST)/ir_failed.json
	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/ir_failed.json > $(DROP_SHARE_SELFTEST)/ir_failed.txt
	grep -q '^drop_share: FAIL the ir check of .* did not pass (fail)$$' $(DROP_SHARE_SELFTEST)/ir_failed.txt

	jq 'del(.checks.ir) | .not_run += ["ir"]' $(DROP_SHARE_SELFTEST)/at_share.json > $(DROP_SHARE_SELFTEST)/ir_not_run.json
	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/ir_not_run.json > $(DROP_SHARE_SELFTEST)/ir_not_run.txt
	grep -q '^drop_share: FAIL .* has no ir check (not run)$$' $(DROP_SHARE_SELFTEST)/ir_not_run.txt

	jq '(.checks.ir.items[] | select(.name == "drop/$(DROP_SHARE_FIRST)") | .text) = "no value was measured (got None)"' \
	  $(DROP_SHARE_SELFTEST)/at_share.json > $(DROP_SHARE_SELFTEST)/unread.json
	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/unread.json > $(DROP_SHARE_SELFTEST)/unread.txt
	grep -q '^drop_share: FAIL cannot read a drop from drop/$(DROP_SHARE_FIRST): ' $(DROP_SHARE_SELFTEST)/unread.txt

	! $(DROP_SHARE_RUN) $(DROP_SHARE_SELFTEST)/absent.json > $(DROP_SHARE_SELFTEST)/absent.txt
	grep -q '^drop_share: FAIL cannot read .*absent.json: No such file or directory$$' $(DROP_SHARE_SELFTEST)/absent.txt

	@for case in at_share over missing ir_failed ir_not_run unread absent; do \
	  echo "drop-share-selftest: $$case: $$(tail -n 1 $(DROP_SHARE_SELFTEST)/$$case.txt)"; \
	done
	@echo "drop-share-selftest: PASS at the share, and every broken copy failed"
