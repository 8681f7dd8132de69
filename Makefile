# ============================================================================
# Makefile
# Top-level build, test and implementation targets
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
PYTHON  ?= python3

LINT_TARGETS :=
TEST_TARGETS :=
CI_TARGETS   :=

include $(sort $(wildcard mk/*.mk))

.PHONY: all ci lint test
all: ci

lint: $(LINT_TARGETS)
test: $(TEST_TARGETS)
ci: $(CI_TARGETS)
