# ============================================================================
# grade.mk
# Parts: speed grades and outlines, with their clocks, build folders and
# sign-off files
# ============================================================================

# Without GRADE or PART the 1.06 GHz part is built. GRADE=fast builds the
# 1.20 GHz grade, in the same outline and pins; PART=compact builds the
# compact part, at 1.06 GHz in a smaller outline; PART=deep builds the
# deep-buffer part, with eight footprints a half in 256-word SRAMs. All four
# come from the same RTL, and the design file selects the footprints a half.
GRADE ?=
PART  ?=

ifneq ($(and $(GRADE),$(PART)),)
$(error GRADE and PART name different parts: give one of them, not both)
endif

ifneq ($(PART),)
ifeq ($(PART),compact)
GRADE_NAME      := baeza_bms_compact
GRADE_PERIOD_PS := 943
GRADE_DIGEST    := signoff/frozen/baeza_bms_compact_1.4.digest
GRADE_RELEASE   := 8357f35fa23ff59cd9bbd7c43e23580bec32eaeb
else ifeq ($(PART),deep)
GRADE_NAME      := baeza_bms_deep
GRADE_PERIOD_PS := 943
GRADE_DIGEST    := signoff/frozen/baeza_bms_deep_1.6.digest
GRADE_RELEASE   := 4824637609c5379179cd5337dd9ed13dcce899d6
else
$(error PART is empty for the 1.06 GHz part, or compact or deep, not '$(PART)')
endif
else ifeq ($(GRADE),)
GRADE_NAME      := baeza_bms
GRADE_PERIOD_PS := 943
GRADE_DIGEST    := signoff/frozen/baeza_bms_1.2.digest
GRADE_RELEASE   := 21771078c3130f1a0e4cdcd966deabd2dc385d8e
else ifeq ($(GRADE),fast)
GRADE_NAME      := baeza_bms_fast
GRADE_PERIOD_PS := 833
GRADE_DIGEST    := signoff/frozen/baeza_bms_fast_1.3.digest
GRADE_RELEASE   := 02d55ce94d1b37afeedbeb4bb9be0bdc0011fc86
else
$(error GRADE is empty for the 1.06 GHz part or fast for the 1.20 GHz grade, not '$(GRADE)')
endif

# The release of the layout that this tree builds, with its digest: release
# 1.10's new layouts of the 1.06 GHz part and the deep-buffer part, and
# release 1.9's layouts of the grade and the compact part, which release
# 1.10 keeps. All four are of revision D.
GRADE_LAYOUT_RELEASE_baeza_bms         := 1.10
GRADE_LAYOUT_RELEASE_baeza_bms_fast    := 1.9
GRADE_LAYOUT_RELEASE_baeza_bms_compact := 1.9
GRADE_LAYOUT_RELEASE_baeza_bms_deep    := 1.10
GRADE_LAYOUT_RELEASE := $(GRADE_LAYOUT_RELEASE_$(GRADE_NAME))
GRADE_LAYOUT_DIGEST  := signoff/frozen/$(GRADE_NAME)_$(GRADE_LAYOUT_RELEASE).digest

# The abstract LEF of the part's release, which a respin keeps
GRADE_RELEASED_LEF := signoff/frozen/$(if $(PART),baeza_bms_$(PART)_$(if $(filter deep,$(PART)),1.6,1.4),baeza_bms_1.2).lef

# Revision C's metal revision field, which the deep-buffer part lacks
GRADE_METAL_REVISION := $(if $(filter deep,$(PART)),,1)

# The part's SRAM
GRADE_SRAM := $(if $(filter deep,$(PART)),fakeram7_256x256,fakeram7_64x256)

# The block's share of the static drop per rail, in percent of the supply,
# as the integration notes published it at the part's first release
# (section 16.3, and section 14.4 for the deep-buffer part). The SoC sizes
# its grid for the rest of the 3%.
DROP_SHARE_baeza_bms         := VDD:0.89 VSS:0.98
DROP_SHARE_baeza_bms_fast    := VDD:0.99 VSS:1.06
DROP_SHARE_baeza_bms_compact := VDD:1.14 VSS:1.02
DROP_SHARE_baeza_bms_deep    := VDD:0.63 VSS:0.73
GRADE_DROP_SHARE := $(DROP_SHARE_$(GRADE_NAME))

# The part's short name: empty for the 1.06 GHz part, else fast or compact
VARIANT := $(GRADE)$(PART)

GRADE_BUILD   := build/$(GRADE_NAME)
GRADE_CONFIG  := signoff/$(GRADE_NAME).toml
GRADE_SIGNOFF := build/signoff$(if $(VARIANT),/$(VARIANT))
GRADE_DESIGN  := $(if $(filter-out compact,$(VARIANT)),designs/$(GRADE_NAME).json,design.json)

# Revision B is the released layout of each part with a metal-only ECO.
# GRADE_RELEASE is the commit whose sources build that layout, which must
# equal GRADE_DIGEST, and GRADE_ECO_DIGEST is the digest of the ECO'd
# layout of release 1.5.
GRADE_ECO_DIGEST := signoff/frozen/$(GRADE_NAME)_1.5.digest

# The functional SDC takes the period from here
export CLK_PERIOD_PS := $(GRADE_PERIOD_PS)

# Design files of the grades, written from design.json. The compact part
# has the 1.06 GHz part's clocks and takes design.json itself.
GRADE_FILES := designs/baeza_bms_fast.json:0.833

.PHONY: grade-design grade-check

grade-design:
	$(foreach entry,$(GRADE_FILES), \
	  python3 scripts/grade_design.py --period-ns $(lastword $(subst :, ,$(entry))) $(firstword $(subst :, ,$(entry)));)

grade-check:
	$(foreach entry,$(GRADE_FILES), \
	  python3 scripts/grade_design.py --check --period-ns $(lastword $(subst :, ,$(entry))) $(firstword $(subst :, ,$(entry)));)
	$(METAL_DESIGN_CHECK) designs/baeza_bms_metal.json

# The metal change's design file is design.json with the metal revision's
# define, which the ECO's equivalence takes as its RTL
METAL_DESIGN_CHECK = python3 -c 'import json, sys; \
  metal = json.load(open(sys.argv[1])); defines = metal.pop("defines", None); \
  sys.exit(0 if metal == json.load(open("design.json")) and defines == {"BMS_METAL_REVISION": 1} \
           else f"grade-check: {sys.argv[1]} is not design.json with BMS_METAL_REVISION 1")'
