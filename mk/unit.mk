# ============================================================================
# unit.mk
# Unit testbenches of pmem, esc_regs, mii_port, fmmu_bank and sm_bank
# ============================================================================

UNIT_DIR   := $(BUILD)/unit
# Three compile jobs for a serial make, one each under make -j
ifeq ($(filter -j%,$(MAKEFLAGS)),)
UNIT_JOBS  ?= 3
else
UNIT_JOBS  ?= 1
endif
UNIT_FLAGS := --binary --timing -j $(UNIT_JOBS) --timescale 1ns/1ps +define+SIMULATION \
              -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SIDEEFFECT -Wno-INITIALDLY \
              -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
UNIT_COMMON := rtl/common/floe_esc_pkg.sv tb/unit/common/unit_report_pkg.sv tb/unit/common/fmmu_ref_pkg.sv \
               tb/unit/common/scn_parse_pkg.sv

# ----------------------------------------------------------------------------
# Sources per unit
# ----------------------------------------------------------------------------
UNIT_SRC_pmem := rtl/pmem/pmem_block.sv rtl/pmem/pmem.sv tb/unit/pmem/tb_pmem.sv

UNIT_SRC_esc_regs := $(filter-out rtl/regs/esc_regs.sv,$(wildcard rtl/regs/*.sv)) rtl/regs/esc_regs.sv \
                     tb/unit/regs/tb_esc_regs.sv

UNIT_SRC_mii_ring := rtl/common/sync_2ff.sv rtl/common/reset_sync.sv rtl/common/io_in_reg.sv \
                     rtl/common/io_out_reg.sv tb/sim/ecp5_io_regs.sv $(wildcard rtl/mii/mii_*.sv) \
                     rtl/ring/port_ring.sv tb/unit/mii/tb_mii_ring.sv

UNIT_SRC_fmmu_bank := rtl/epu/fmmu_bank.sv tb/unit/fmmu/tb_fmmu_bank.sv

UNIT_SRC_sm_bank := $(filter-out rtl/sm/sm_bank.sv,$(wildcard rtl/sm/*.sv)) rtl/sm/sm_bank.sv tb/unit/sm/tb_sm_bank.sv

UNIT_NAMES := pmem esc_regs mii_ring fmmu_bank sm_bank

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
define unit_build
$(UNIT_DIR)/$(1)/obj/Vtb_$(1): $(UNIT_COMMON) $(UNIT_SRC_$(1)) mk/unit.mk
	@rm -rf $(UNIT_DIR)/$(1)/obj
	@mkdir -p $(UNIT_DIR)/$(1)
	verilator $(UNIT_FLAGS) --top-module tb_$(1) --Mdir $(UNIT_DIR)/$(1)/obj -o Vtb_$(1) \
	  $(UNIT_COMMON) $(UNIT_SRC_$(1)) > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_DIR)/$(1)/build.log; exit 1; }
endef
$(foreach name,$(UNIT_NAMES),$(eval $(call unit_build,$(name))))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
UNIT_RUN := tb/unit/run_unit.sh

UNIT_ARGS_pmem    := +scenario0=tests/cases/pipeline/lock_until_landing.scn
UNIT_SM_SCENARIOS := $(sort $(wildcard tests/cases/sm/*.scn))
UNIT_ARGS_sm_bank := $(shell i=0; for file in $(UNIT_SM_SCENARIOS); do echo +scenario$$i=$$file; i=$$((i + 1)); done)

.PHONY: unit unit-long unit-selftest $(addprefix unit-,$(UNIT_NAMES))

define unit_run
unit-$(1): $(UNIT_DIR)/$(1)/obj/Vtb_$(1)
	bash $(UNIT_RUN) pass $(UNIT_DIR)/$(1)/run $$< $(UNIT_ARGS_$(1))
endef
$(foreach name,$(UNIT_NAMES),$(eval $(call unit_run,$(name))))

unit: $(addprefix unit-,$(UNIT_NAMES))

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# Each testbench must fail once with one expected value perturbed, and the
# replays must reject the bad scenarios of tests/cases/unit.
UNIT_BINARIES := $(foreach name,$(UNIT_NAMES),$(UNIT_DIR)/$(name)/obj/Vtb_$(name))

unit-selftest: $(UNIT_BINARIES)
	@status=0; \
	run() { bash $(UNIT_RUN) fail $(UNIT_DIR)/selftest/$$1 $(UNIT_DIR)/$$2/obj/Vtb_$$2 $$3 || status=1; }; \
	run pmem_latency       pmem      +perturb=porta_latency; \
	run pmem_bad_value     pmem      +scenario0=tests/cases/unit/pipeline_wrong_value.scn; \
	run pmem_bad_line      pmem      +scenario0=tests/cases/unit/pipeline_unknown_line.scn; \
	run esc_regs_reset     esc_regs  +perturb=reset_quiet_time; \
	run mii_ring_route     mii_ring  +perturb=ring_route; \
	run fmmu_bank_mapping  fmmu_bank +perturb=bit_offset_reference; \
	run sm_bank_status     sm_bank   +perturb=random_status; \
	run sm_bank_bad_line   sm_bank   +scenario0=tests/cases/unit/sm_unknown_line.scn; \
	run sm_bank_bad_result sm_bank   +scenario0=tests/cases/unit/sm_wrong_result.scn; \
	if bash $(UNIT_RUN) pass $(UNIT_DIR)/selftest/no_summary tests/cases/unit/no_summary.sh; then \
	  echo "FAIL run_unit.sh accepted a run without a summary line"; status=1; \
	else echo "run without a summary line rejected"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Long random runs, outside CI
# ----------------------------------------------------------------------------
unit-long: $(UNIT_BINARIES)
	@export UNIT_TIMEOUT=1800; status=0; \
	bash $(UNIT_RUN) pass $(UNIT_DIR)/long/pmem $(UNIT_DIR)/pmem/obj/Vtb_pmem +long=200000 || status=1; \
	bash $(UNIT_RUN) pass $(UNIT_DIR)/long/fmmu_bank $(UNIT_DIR)/fmmu_bank/obj/Vtb_fmmu_bank +long=20000 || status=1; \
	bash $(UNIT_RUN) pass $(UNIT_DIR)/long/sm_bank $(UNIT_DIR)/sm_bank/obj/Vtb_sm_bank +long=200000 || status=1; \
	exit $$status

TEST_TARGETS += unit
CI_TARGETS   += unit unit-selftest
