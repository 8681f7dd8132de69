# ============================================================================
# mutate.mk
# Planted-fault runs from the committed mutation table
# ============================================================================

MUTATION_TABLE := tests/cases/mutations/table.tsv
MUTATE_JOBS    ?= 4

.PHONY: mutate-ci

mutate-ci:
	$(PYTHON) scripts/mutate.py --table $(MUTATION_TABLE) run --jobs $(MUTATE_JOBS)

CI_TARGETS += mutate-ci
