# ============================================================================
# unit_pb.mk
# Port B unit testbench: pb_mux, sm_bank and pmem
# ============================================================================

UNIT_PB_DIR := $(BUILD)/tbpb
UNIT_PB_BIN := $(UNIT_PB_DIR)/obj/Vtb_pb_mux
UNIT_PB_SRC := rtl/pmem/pmem_block.sv rtl/pmem/pmem.sv rtl/sm/sm_unit.sv rtl/sm/sm_bank.sv rtl/pb/pb_mux.sv \
               tb/unit/pb/tb_pb_mux.sv

# Cases that must pass, and bad ones that must fail on a check
UNIT_PB_CASES := $(sort $(wildcard tests/cases/unit/pb/case_*.pbs))
UNIT_PB_BAD   := $(sort $(wildcard tests/cases/unit/pb/bad_*.pbs))
UNIT_PB_ARGS  := $(shell i=0; for file in $(UNIT_PB_CASES); do echo +scenario$$i=$$file; i=$$((i + 1)); done)

.PHONY: unit-pb unit-pb-long unit-pb-selftest

$(UNIT_PB_BIN): $(UNIT_COMMON) $(UNIT_PB_SRC) mk/unit_pb.mk
	@rm -rf $(UNIT_PB_DIR)/obj
	@mkdir -p $(UNIT_PB_DIR)
	verilator $(UNIT_FLAGS) --top-module tb_pb_mux --Mdir $(UNIT_PB_DIR)/obj -o Vtb_pb_mux \
	  $(UNIT_COMMON) $(UNIT_PB_SRC) > $(UNIT_PB_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_PB_DIR)/build.log; exit 1; }

unit-pb: $(UNIT_PB_BIN)
	@test -n "$(UNIT_PB_CASES)" || { echo "FAIL no cases in tests/cases/unit/pb"; exit 1; }
	bash $(UNIT_RUN) pass $(UNIT_PB_DIR)/run $< $(UNIT_PB_ARGS)

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# One perturbed expected byte per kind of check, and every bad case, must
# each fail the run on a check.
unit-pb-selftest: $(UNIT_PB_BIN)
	@test -n "$(UNIT_PB_BAD)" || { echo "FAIL no bad cases in tests/cases/unit/pb"; exit 1; }
	@status=0; \
	run() { bash $(UNIT_RUN) fail $(UNIT_PB_DIR)/selftest/$$1 $(UNIT_PB_BIN) $$2 || status=1; }; \
	run refused_byte   +perturb=refused_byte; \
	run register_rdata +perturb=register_rdata; \
	run status_byte    +perturb=status_byte; \
	run read_plain     +perturb=read_plain_word; \
	for case in $(UNIT_PB_BAD); do run $$(basename $$case .pbs) +scenario0=$$case; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Long random run, outside CI
# ----------------------------------------------------------------------------
UNIT_PB_LONG ?= 200000

unit-pb-long: $(UNIT_PB_BIN)
	UNIT_TIMEOUT=3600 bash $(UNIT_RUN) pass $(UNIT_PB_DIR)/long $< $(UNIT_PB_ARGS) +long=$(UNIT_PB_LONG) +seed=$(or $(SEED),1)

TEST_TARGETS += unit-pb
CI_TARGETS   += unit-pb unit-pb-selftest
