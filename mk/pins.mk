# ============================================================================
# pins.mk
# Pinout check and its self-test
# ============================================================================

PINS_BUILD := $(BUILD)/pins
PINS_CASES := $(sort $(wildcard tests/cases/pins/*.lpf))

.PHONY: check-pins check-pins-selftest

check-pins:
	$(PYTHON) scripts/check_pins.py --lpf constraints/floe_esc.lpf --build-dir $(PINS_BUILD)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each bad LPF must be rejected with the message of its "# expect:" line, so a
# case that fails for some other reason, or crashes the check, is a miss.
check-pins-selftest:
	@test -n "$(PINS_CASES)" || { echo "FAIL no cases in tests/cases/pins"; exit 1; }
	@mkdir -p $(PINS_BUILD)/cases
	@failed=0; \
	for case in $(PINS_CASES); do \
	  log=$(PINS_BUILD)/cases/$$(basename $$case .lpf).log; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then \
	    echo "FAIL $$case has no expect line"; failed=1; \
	  elif $(PYTHON) scripts/check_pins.py --lpf $$case --build-dir $(PINS_BUILD) > $$log 2>&1; then \
	    echo "FAIL $$case was accepted"; failed=1; \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "FAIL $$case was rejected without '$$expect', see $$log"; failed=1; \
	  else \
	    echo "ok   $$case"; \
	  fi; \
	done; \
	for missing in iodb doc; do \
	  log=$(PINS_BUILD)/cases/missing_$$missing.log; \
	  if $(PYTHON) scripts/check_pins.py --$$missing $(PINS_BUILD)/cases/absent --build-dir $(PINS_BUILD) \
	      > $$log 2>&1; then \
	    echo "FAIL check passed without its $$missing"; failed=1; \
	  elif ! grep -qF "cannot read" $$log; then \
	    echo "FAIL missing $$missing gave no clear message, see $$log"; failed=1; \
	  else \
	    echo "ok   missing $$missing"; \
	  fi; \
	done; \
	exit $$failed

LINT_TARGETS += check-pins check-pins-selftest
CI_TARGETS   += check-pins check-pins-selftest
