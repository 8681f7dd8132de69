# ============================================================================
# lint.mk
# Verilator lint of the whole RTL
# ============================================================================

LINT_WAIVERS := $(sort $(wildcard tb/lint/*.vlt))

.PHONY: lint-rtl lint-elaborate

lint-rtl:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module $(RTL_TOP) \
	  --Mdir $(BUILD)/lint/obj $(LINT_WAIVERS) $(SYNTH_CELLS) $(RTL_FILES)

# Parse and elaborate only, warnings allowed. A mutant that fails here does
# not build.
lint-elaborate:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module $(RTL_TOP) \
	  --Mdir $(BUILD)/lint/elab $(SYNTH_CELLS) $(RTL_FILES) > $(BUILD)/lint/elaborate.log 2>&1 \
	  || { tail -20 $(BUILD)/lint/elaborate.log; exit 1; }

LINT_TARGETS += lint-rtl
CI_TARGETS   += lint-rtl
