# ============================================================================
# mutate.mk
# Planted-fault runs from the committed mutation table
# ============================================================================

MUTATION_TABLE := tests/cases/mutations/table.tsv
MUTATE_JOBS    ?= 4

.PHONY: mutate-ci mutate-selftest

# Mutant copies reuse the synthesis result and the firmware image, so both
# are built first.
mutate-ci: $(BUILD)/flow/synth.ok fw
	$(PYTHON) scripts/mutate.py --table $(MUTATION_TABLE) run --build $(BUILD) --jobs $(MUTATE_JOBS)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A case passes when its run ends with the status of its "# result:" line and
# prints every "# expect:" text and no "# absent:" text, so a run that fails
# for another reason is a miss.
MUTATE_CASES    := $(sort $(wildcard tests/cases/mutations/selftest_*.tsv))
MUTATE_SELFTEST := $(BUILD)/mutate_selftest

mutate-selftest:
	@test -n "$(MUTATE_CASES)" || { echo "FAIL no cases in tests/cases/mutations"; exit 1; }
	@mkdir -p $(MUTATE_SELFTEST)
	@failed=0; \
	for case in $(MUTATE_CASES); do \
	  log=$(MUTATE_SELFTEST)/$$(basename $$case .tsv).log; \
	  want=$$(sed -n 's/^# result: //p' $$case); \
	  $(PYTHON) scripts/mutate.py --table $$case run --build $(MUTATE_SELFTEST) > $$log 2>&1 \
	    && got=pass || got=fail; \
	  wrong=$$( { sed -n 's/^# expect: //p' $$case | while IFS= read -r text; do \
	              grep -qF -- "$$text" $$log || echo "missing '$$text'"; done; \
	            sed -n 's/^# absent: //p' $$case | while IFS= read -r text; do \
	              grep -qF -- "$$text" $$log && echo "unexpected '$$text'"; done; } | paste -sd ';' - ); \
	  if [ "$$want" != pass ] && [ "$$want" != fail ]; then \
	    echo "FAIL $$case has no result line"; failed=1; \
	  elif ! grep -q '^# expect: ' $$case; then \
	    echo "FAIL $$case has no expect line"; failed=1; \
	  elif [ $$got != $$want ]; then \
	    echo "FAIL $$case: expected $$want, got $$got, see $$log"; failed=1; \
	  elif [ -n "$$wrong" ]; then \
	    echo "FAIL $$case: $$wrong, see $$log"; failed=1; \
	  else \
	    echo "ok   $$case ($$want)"; \
	  fi; \
	done; \
	exit $$failed

CI_TARGETS += mutate-ci mutate-selftest
