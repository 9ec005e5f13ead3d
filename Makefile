# ============================================================================
# Makefile
# Baeza-BMS build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP     := baeza_bms
SIGNOFF := signoff run signoff/$(TOP).toml

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk

.PHONY: FORCE all help model bench sim reset-x ci signoff clean

FORCE:

all: place

help:
	@echo "model      C model self-test and directed cases"
	@echo "bench      sign-off's design and bench checks on the RTL"
	@echo "sim        one bench run in the simulator (TEST=, SEED=)"
	@echo "reset-x    four-state check of control outputs after reset"
	@echo "synth      synthesis;  equiv  netlist against the RTL"
	@echo "floorplan  place  flow-ci   layout stages"
	@echo "ci         what CI runs on every landing"
	@echo "signoff    clean rebuild to GDS and the full sign-off"

# ============================================================================
# Model and cases
# ============================================================================

model:
	$(MAKE) -C model test cases BUILD=$(abspath build/model)

# ============================================================================
# Simulation
# ============================================================================

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS  := $(sort $(wildcard tb/models/*.sv))
TEST        ?= workload
SEED        ?= 1

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

sim:
	$(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) -Itb --top $(TOP)_tb \
	  --seed $(SEED) +test=$(TEST) +seed=$(SEED)

# Control outputs must be known after reset in four-state simulation. The
# second run breaks the check on purpose and must fail.
reset-x:
	mkdir -p build/reset_x
	$(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) tests/reset_x/bms_reset_x_tb.sv \
	  --top bms_reset_x_tb --seed 1 > build/reset_x/run.log 2>&1 || true
	grep -q "^RESET X CHECK PASS" build/reset_x/run.log
	$(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) tests/reset_x/bms_reset_x_tb.sv \
	  --top bms_reset_x_tb --seed 1 +break_check > build/reset_x/broken.log 2>&1 || true
	! grep -q "^RESET X CHECK PASS" build/reset_x/broken.log
	@echo "reset-x: PASS (and the broken check failed as intended)"

# ============================================================================
# CI and sign-off
# ============================================================================

ci: model reset-x
	$(SIGNOFF) --only lock,design,bench --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) equiv
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/early

signoff:
	rm -rf build/$(TOP)
	$(MAKE) place
	$(SIGNOFF)

clean:
	rm -rf build/$(TOP) build/model build/reset_x build/signoff

# ============================================================================
# Layout picture for the README
# ============================================================================

# The picture of the latest layout stage, scaled down for the README
PICTURE_FROM ?= $(firstword $(wildcard $(FLOW_REPORTS)/final.png) $(FLOW_REPORTS)/place.png)

.PHONY: picture
picture:
	convert $(PICTURE_FROM) -resize 640x -colors 32 -strip doc/images/layout.png
