# ============================================================================
# unit_dc.mk
# Unit testbench of the distributed clock unit
# ============================================================================

UNIT_DC_DIR := $(BUILD)/tbdc/unit
UNIT_DC_BIN := $(UNIT_DC_DIR)/obj/Vtb_dc_unit
UNIT_DC_SRC := rtl/common/sync_2ff.sv $(sort $(filter-out rtl/dc/dc_unit.sv,$(wildcard rtl/dc/*.sv))) rtl/dc/dc_unit.sv \
               tb/unit/dc/tb_dc_unit.sv
UNIT_DC_INC := tb/unit/dc/tb_dc_tests.svh
UNIT_DC_MAP := tests/cases/unit/dc/register_map.txt
UNIT_DC_BAD := $(sort $(wildcard tests/cases/unit/dc/bad_*.txt))

.PHONY: unit-dc unit-dc-selftest

$(UNIT_DC_BIN): $(UNIT_COMMON) $(UNIT_DC_SRC) $(UNIT_DC_INC) mk/unit_dc.mk
	@rm -rf $(UNIT_DC_DIR)/obj
	@mkdir -p $(UNIT_DC_DIR)
	verilator $(UNIT_FLAGS) +incdir+tb/unit/dc --top-module tb_dc_unit --Mdir $(UNIT_DC_DIR)/obj \
	  -o Vtb_dc_unit $(UNIT_COMMON) $(UNIT_DC_SRC) > $(UNIT_DC_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_DC_DIR)/build.log; exit 1; }

unit-dc: $(UNIT_DC_BIN)
	bash $(UNIT_RUN) pass $(UNIT_DC_DIR)/run $< +map=$(UNIT_DC_MAP)

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------
# A perturbed expectation of each kind and every bad register table must
# fail the run on a check.
unit-dc-selftest: $(UNIT_DC_BIN)
	@test -n "$(UNIT_DC_BAD)" || { echo "FAIL no bad cases in tests/cases/unit/dc"; exit 1; }
	@status=0; \
	run() { bash $(UNIT_RUN) fail $(UNIT_DC_DIR)/selftest/$$1 $(UNIT_DC_BIN) $$2 || status=1; }; \
	run receive_time +perturb=epu_receive_time; \
	run compare      +perturb=compare4_positive; \
	run latch        +perturb=latch0_positive_continuous; \
	for case in $(UNIT_DC_BAD); do run $$(basename $$case .txt) +map=$$case; done; \
	exit $$status

TEST_TARGETS += unit-dc
CI_TARGETS   += unit-dc unit-dc-selftest

# ----------------------------------------------------------------------------
# Top-level DC checks
# ----------------------------------------------------------------------------
# The short DC rows of tests/cases/top run with sim-short. Here every check
# must fail once with its expected times moved, and the tracking runs, about
# 100 ms of simulated time each, run outside CI with a longer time-out than
# run_sim.py gives.
DC_TOP_DIR    := $(BUILD)/tbdc/top
DC_SKEWED     := tests/cases/unit/dc/top_skewed.lst
DC_TRACK      := dc_track_p100 dc_track_m100 dc_track_r0 dc_track_r40 dc_track_r80
DC_TRACK_JOBS ?= 4
# Seconds a tracking run may take; a run cut off by it fails.
DC_TRACK_TIMEOUT ?= 14400

.PHONY: sim-dc-selftest sim-dc-track

sim-dc-selftest: $(SIM_BIN)
	bash tb/unit/dc/run_top_skewed.sh $(SIM_BIN) $(DC_TOP_DIR)/skewed $(DC_SKEWED) quick

sim-dc-track: $(SIM_BIN)
	@mkdir -p $(DC_TOP_DIR)/track
	@status=0; seed=66; \
	for test in $(DC_TRACK); do \
	  (cd $(DC_TOP_DIR)/track && timeout $(DC_TRACK_TIMEOUT) $(abspath $(SIM_BIN)) +test=$$test +seed=$$seed \
	    > $$test.log 2>&1) & \
	  seed=$$((seed + 1)); \
	  while [ $$(jobs -rp | wc -l) -ge $(DC_TRACK_JOBS) ]; do sleep 5; done; \
	done; wait; \
	grep -h '^DCRESULT' $(DC_TOP_DIR)/track/*.log; \
	$(PYTHON) tb/top/run_sim.py --binary $(SIM_BIN) --out $(DC_TOP_DIR)/track \
	  --judge $(addprefix $(DC_TOP_DIR)/track/,$(addsuffix .log,$(DC_TRACK))) || status=1; \
	DC_TIMEOUT=$(DC_TRACK_TIMEOUT) bash tb/unit/dc/run_top_skewed.sh $(SIM_BIN) $(DC_TOP_DIR)/track_skewed $(DC_SKEWED) long \
	  || status=1; \
	exit $$status

CI_TARGETS += sim-dc-selftest

# ----------------------------------------------------------------------------
# Budget models and phase sweeps of tests/cases/dc
# ----------------------------------------------------------------------------
.PHONY: dc-cases

dc-cases:
	bash tests/cases/dc/run_selftest.sh $(BUILD)/dc_cases

CI_TARGETS += dc-cases
