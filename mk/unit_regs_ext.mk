# ============================================================================
# unit_regs_ext.mk
# esc_regs bench of the bus masters, safe state and events
# ============================================================================

UNIT_REGS_EXT_DIR  := $(BUILD)/tbregs
UNIT_REGS_EXT_BIN  := $(UNIT_REGS_EXT_DIR)/obj/Vtb_esc_regs_ext
# esc_regs is slow to evaluate at -O0, and the EEPROM commands run for 28,100 cycles each
UNIT_REGS_EXT_FLAGS := $(subst OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0,OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1,$(UNIT_FLAGS))
UNIT_REGS_EXT_SRC  := $(filter-out rtl/regs/esc_regs.sv,$(sort $(wildcard rtl/regs/*.sv))) rtl/regs/esc_regs.sv \
                      tb/unit/regs_ext/eeprom_24cxx_model.sv tb/unit/regs_ext/mdio_phy_model.sv \
                      tb/unit/regs_ext/tb_esc_regs_ext.sv
UNIT_REGS_EXT_INC  := tb/unit/regs_ext/tb_esc_regs_ext_tests.svh
UNIT_REGS_EXT_CASE := tests/cases/unit/regs_ext
UNIT_REGS_EXT_BAD  := $(sort $(wildcard $(UNIT_REGS_EXT_CASE)/bad_*.txt))

.PHONY: unit-regs-ext unit-regs-ext-full unit-regs-ext-selftest

$(UNIT_REGS_EXT_BIN): $(UNIT_COMMON) $(UNIT_REGS_EXT_SRC) $(UNIT_REGS_EXT_INC) mk/unit_regs_ext.mk
	@rm -rf $(UNIT_REGS_EXT_DIR)/obj
	@mkdir -p $(UNIT_REGS_EXT_DIR)
	verilator $(UNIT_REGS_EXT_FLAGS) +incdir+tb/unit/regs_ext --top-module tb_esc_regs_ext --Mdir $(UNIT_REGS_EXT_DIR)/obj \
	  -o Vtb_esc_regs_ext $(UNIT_COMMON) $(UNIT_REGS_EXT_SRC) > $(UNIT_REGS_EXT_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_REGS_EXT_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The CI form leaves out the 400-poll time-out and runs the L4 offsets for one
# frame length; the full form adds both.
unit-regs-ext: $(UNIT_REGS_EXT_BIN)
	bash $(UNIT_RUN) pass $(UNIT_REGS_EXT_DIR)/run $< +quick +figures=$(UNIT_REGS_EXT_CASE)/figures.txt

unit-regs-ext-full: $(UNIT_REGS_EXT_BIN)
	bash $(UNIT_RUN) pass $(UNIT_REGS_EXT_DIR)/full $< +figures=$(UNIT_REGS_EXT_CASE)/figures.txt

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# A perturbed expectation of each kind and every bad figure table must fail
# the run on a check.
unit-regs-ext-selftest: $(UNIT_REGS_EXT_BIN)
	@test -n "$(UNIT_REGS_EXT_BAD)" || { echo "FAIL no bad cases in $(UNIT_REGS_EXT_CASE)"; exit 1; }
	@status=0; \
	run() { bash $(UNIT_RUN) fail $(UNIT_REGS_EXT_DIR)/selftest/$$1 $(UNIT_REGS_EXT_BIN) +quick \
	        +figures=$(UNIT_REGS_EXT_CASE)/figures.txt $$2 || status=1; }; \
	run eeprom_read  "+group=eeprom +perturb=eeprom_read_data"; \
	run mdio_busy    "+group=mdio +perturb=mdio_read_busy_cycles"; \
	run outputs      "+group=outputs +perturb=outputs_fall_when_pd_watchdog_expires"; \
	run l4           "+group=l4 +perturb=l4_al_status_length12_offset2_event"; \
	run unknown      +group=none; \
	for case in $(UNIT_REGS_EXT_BAD); do \
	  bash $(UNIT_RUN) fail $(UNIT_REGS_EXT_DIR)/selftest/$$(basename $$case .txt) $(UNIT_REGS_EXT_BIN) +quick \
	    +figures=$$case || status=1; \
	done; \
	exit $$status

TEST_TARGETS += unit-regs-ext
CI_TARGETS   += unit-regs-ext unit-regs-ext-selftest
