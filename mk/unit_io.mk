# ============================================================================
# unit_io.mk
# Unit testbench of io_engine and its channels
# ============================================================================

UNIT_IO_DIR := $(BUILD)/tbio
UNIT_IO_BIN := $(UNIT_IO_DIR)/obj/Vtb_io_engine
# -O1 doubles the build time and runs the bench several times faster than -O0
UNIT_IO_FLAGS := $(subst OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0,OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1,$(UNIT_FLAGS))
UNIT_IO_SRC := rtl/common/sync_2ff.sv rtl/io/io_channel.sv rtl/io/io_engine.sv tb/unit/io/tb_io_engine.sv
UNIT_IO_INC := tb/unit/io/tb_io_tests.svh

.PHONY: unit-io unit-io-long unit-io-selftest

$(UNIT_IO_BIN): $(UNIT_COMMON) $(UNIT_IO_SRC) $(UNIT_IO_INC) mk/unit_io.mk
	@rm -rf $(UNIT_IO_DIR)/obj
	@mkdir -p $(UNIT_IO_DIR)
	verilator $(UNIT_IO_FLAGS) +incdir+tb/unit/io --top-module tb_io_engine --Mdir $(UNIT_IO_DIR)/obj \
	  -o Vtb_io_engine $(UNIT_COMMON) $(UNIT_IO_SRC) > $(UNIT_IO_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_IO_DIR)/build.log; exit 1; }

unit-io: $(UNIT_IO_BIN)
	bash $(UNIT_RUN) pass $(UNIT_IO_DIR)/run $<

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# A perturbed record expectation and the bad filter points must each fail
# the run on a check.
unit-io-selftest: $(UNIT_IO_BIN)
	@status=0; \
	run() { bash $(UNIT_RUN) fail $(UNIT_IO_DIR)/selftest/$$1 $(UNIT_IO_BIN) $$2 +quick || status=1; }; \
	run record_contents +perturb=record_contents; \
	run filter_events   +perturb=filter_events; \
	run bad_filter      +filter=tests/cases/unit/io/bad_filter_points.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Long random run, outside CI
# ----------------------------------------------------------------------------
UNIT_IO_LONG ?= 3000

unit-io-long: $(UNIT_IO_BIN)
	UNIT_TIMEOUT=3600 bash $(UNIT_RUN) pass $(UNIT_IO_DIR)/long $< +long=$(UNIT_IO_LONG) +seed=$(or $(SEED),1)

TEST_TARGETS += unit-io
CI_TARGETS   += unit-io unit-io-selftest
