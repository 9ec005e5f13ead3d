# ============================================================================
# grade.mk
# Speed grades: clocks, build folders and sign-off files
# ============================================================================

# Without GRADE the 1.06 GHz part is built, with GRADE=fast the 1.20 GHz
# grade. Both come from the same RTL, outline and pins.
GRADE ?=

ifeq ($(GRADE),)
GRADE_NAME      := baeza_bms
GRADE_PERIOD_PS := 943
GRADE_DIGEST    := signoff/frozen/baeza_bms_1.2.digest
else ifeq ($(GRADE),fast)
GRADE_NAME      := baeza_bms_fast
GRADE_PERIOD_PS := 833
GRADE_DIGEST    := signoff/frozen/baeza_bms_fast_1.3.digest
else
$(error GRADE is empty for the 1.06 GHz part or fast for the 1.20 GHz grade, not '$(GRADE)')
endif

GRADE_BUILD   := build/$(GRADE_NAME)
GRADE_CONFIG  := signoff/$(GRADE_NAME).toml
GRADE_SIGNOFF := build/signoff$(if $(GRADE),/$(GRADE))
GRADE_DESIGN  := $(if $(GRADE),designs/$(GRADE_NAME).json,design.json)

# The functional SDC takes the period from here
export CLK_PERIOD_PS := $(GRADE_PERIOD_PS)

# Design files of the grades, written from design.json
GRADE_FILES := designs/baeza_bms_fast.json:0.833

.PHONY: grade-design grade-check

grade-design:
	$(foreach entry,$(GRADE_FILES), \
	  python3 scripts/grade_design.py --period-ns $(lastword $(subst :, ,$(entry))) $(firstword $(subst :, ,$(entry)));)

grade-check:
	$(foreach entry,$(GRADE_FILES), \
	  python3 scripts/grade_design.py --check --period-ns $(lastword $(subst :, ,$(entry))) $(firstword $(subst :, ,$(entry)));)
