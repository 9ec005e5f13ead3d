# ============================================================================
# Makefile
# Model self-test and directed case generation
# ============================================================================

BUILD  ?= ../build/model
CFLAGS ?= -std=c99 -O2 -Wall -Wextra -Werror -pedantic
CASES  := ../tests/cases/directed.hex

MODEL  := bms_model.c bms_model.h

.PHONY: all test cases clean

all: test cases

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

$(BUILD)/test_model: test_model.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ test_model.c bms_model.c

$(BUILD)/gen_cases: gen_cases.c $(MODEL) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ gen_cases.c bms_model.c

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The second run carries one wrong expectation and must fail, so the check
# is seen to catch a bad value on every run.
test: $(BUILD)/test_model
	$(BUILD)/test_model
	@if $(BUILD)/test_model --wrong-expectation; then \
	  echo "test_model: wrong expectation was not caught"; exit 1; \
	else \
	  echo "test_model: wrong expectation caught as intended"; \
	fi

# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

# A stale case file is rewritten from the generator and the target fails,
# so the file must then be committed again.
cases: $(BUILD)/gen_cases
	$(BUILD)/gen_cases $(BUILD)/directed.hex
	@if cmp -s $(BUILD)/directed.hex $(CASES); then \
	  echo "cases: $(CASES) matches the generator"; \
	else \
	  cp $(BUILD)/directed.hex $(CASES); \
	  echo "cases: $(CASES) differed from the generator and was rewritten"; \
	  exit 1; \
	fi

clean:
	rm -f $(BUILD)/test_model $(BUILD)/gen_cases $(BUILD)/directed.hex
