# ============================================================================
# mutate.mk
# Planted-fault runs from the committed mutation table
# ============================================================================

MUTATION_TABLE := tests/cases/mutations/table.tsv

.PHONY: mutate-ci

mutate-ci:
	$(PYTHON) scripts/mutate.py --table $(MUTATION_TABLE) run

CI_TARGETS += mutate-ci
