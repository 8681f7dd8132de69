# ============================================================================
# Makefile
# Top-level build, test and implementation targets
# ============================================================================

.DEFAULT_GOAL := all

SHELL   := /bin/bash
BUILD   ?= build
PYTHON  ?= python3

LINT_TARGETS :=
TEST_TARGETS :=
CI_TARGETS   :=

# The source list comes first, because rules of the other fragments take
# their prerequisites from it when they are read.
include mk/rtl.mk
include $(filter-out mk/rtl.mk,$(sort $(wildcard mk/*.mk)))

.PHONY: all ci lint test
all: ci

lint: $(LINT_TARGETS)
test: $(TEST_TARGETS)
ci: $(CI_TARGETS)
