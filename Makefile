# ============================================================================
# Makefile : build, test and implementation entry points
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
PYTHON      ?= python3
export TMPDIR ?= /tmp

# Unit fragments append to these lists
UNIT_TESTS  :=
LINT_TARGETS:=
OOC_TARGETS :=
MODEL_TARGETS:=
TEST_STEPS  :=

.PHONY: all test lint unit-tests ooc model clean
all: test

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)

unit-tests: $(UNIT_TESTS)

ooc: $(OOC_TARGETS)

model: $(MODEL_TARGETS)

# CI entry point
CHECK_JOBS  ?= 6

# A bad-input step shares the build of its good twin, so it waits for it
# rather than racing it into the same folder.
CHECK_ORDER := --after pack:synth \
               $(foreach step,$(filter %-negative,$(TEST_STEPS)), \
                   $(if $(filter $(step:-negative=),$(TEST_STEPS)),--after $(step):$(step:-negative=)))

test:
	$(PYTHON) scripts/run_checks.py --jobs $(CHECK_JOBS) $(CHECK_ORDER) $(TEST_STEPS)

clean:
	rm -rf $(BUILD)/*
