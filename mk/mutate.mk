# ============================================================================
# mutate.mk
# Planted-fault runs from the committed mutation table
# ============================================================================

MUTATION_TABLE := tests/cases/mutations/table.tsv
MUTATE_JOBS    ?= 4

.PHONY: mutate-ci

# Mutant copies reuse the synthesis result and the firmware image, so both
# are built first.
mutate-ci: $(BUILD)/flow/synth.ok fw
	$(PYTHON) scripts/mutate.py --table $(MUTATION_TABLE) run --jobs $(MUTATE_JOBS)

CI_TARGETS += mutate-ci
