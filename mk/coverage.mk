# ============================================================================
# coverage.mk
# Line coverage of the RTL by the testbenches
# ============================================================================

REL_DIR        := $(BUILD)/rel
REL_FW_DIR     := $(REL_DIR)/fw
COV_DIR        := $(REL_DIR)/coverage
COV_JOBS       ?= 8
COV_BUILD_JOBS ?= 3
COV_OPT        ?= -Og
COV_TARGET     ?= 90

.PHONY: coverage coverage-build coverage-top coverage-unit coverage-report coverage-selftest

# ----------------------------------------------------------------------------
# Top-level testbench build
# ----------------------------------------------------------------------------
# The same build as sim-build with line coverage on, in its own folder. The
# firmware image is built into build/rel/fw by gate.mk.
COV_BIN      := $(COV_DIR)/top/obj/Vtb_top
COV_SIM      := $(shell grep -v '^\s*\(\#\|$$\)' tb/sim/files.f)
COV_TB       := tb/top/tb_pkg.sv tb/top/tb_clock.sv tb/top/tb_mii_phy.sv tb/top/tb_top.sv
COV_CPP      := tb/top/tb_frames.cpp tb/model/esc_model.cpp tb/model/frames.cpp
COV_DEPS     := $(RTL_FILES) $(COV_SIM) $(COV_TB) $(wildcard tb/top/*.svh) $(COV_CPP) \
                tb/model/esc_model.h tb/model/frames.h rtl/files.f tb/sim/files.f

# The images are copied beside the binary, which takes its protected range
# from the copy, and the runs load that copy.
$(COV_BIN): $(COV_DEPS) $(REL_FW_DIR)/firmware.hex $(REL_FW_DIR)/protect_end.txt $(REL_FW_DIR)/sii_eeprom.hex
	@rm -rf $(COV_DIR)/top/obj
	@mkdir -p $(COV_DIR)/top
	cp $(REL_FW_DIR)/firmware.hex $(REL_FW_DIR)/protect_end.txt $(REL_FW_DIR)/sii_eeprom.hex $(COV_DIR)/top/
	verilator --binary --timing --coverage-line -j $(COV_BUILD_JOBS) --top-module tb_top --timescale 1ps/1ps \
	  -GFW_HEX='"$(abspath $(COV_DIR)/top/firmware.hex)"' -GFW_PROTECT_END=$$(cat $(COV_DIR)/top/protect_end.txt) \
	  -GSII_HEX='"$(abspath $(COV_DIR)/top/sii_eeprom.hex)"' \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	  -Itb/top $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) -CFLAGS "$(COV_OPT) -std=c++17 -I$(CURDIR)/tb/model" \
	  --Mdir $(COV_DIR)/top/obj -o Vtb_top \
	  $(RTL_FILES) $(COV_SIM) $(COV_TB) $(addprefix $(CURDIR)/,$(COV_CPP)) \
	  > $(COV_DIR)/top/build.log 2>&1 || { tail -n 40 $(COV_DIR)/top/build.log; exit 1; }

coverage-build: $(COV_BIN)

# ----------------------------------------------------------------------------
# Top-level runs
# ----------------------------------------------------------------------------
# The first seed of every test of the full set, less the five DC tracking
# runs, which simulate about 100 ms each and take hours, far past the run
# time-out of run_sim.py. Every seed of the full set takes well over 40
# minutes at 8 jobs with coverage on; COV_SEEDS=all runs them.
COV_LIST    := tests/cases/top/full.lst
COV_EXCLUDE := dc_track_p100 dc_track_m100 dc_track_r0 dc_track_r40 dc_track_r80
COV_SEEDS   ?= first

coverage-top: $(COV_BIN)
	@rm -rf $(COV_DIR)/top/data $(COV_DIR)/top/logs
	$(PYTHON) scripts/coverage_report.py run --binary $(COV_BIN) --out $(COV_DIR)/top \
	  --list $(COV_LIST) --exclude $(COV_EXCLUDE) --jobs $(COV_JOBS) \
	  $(if $(filter first,$(COV_SEEDS)),--one-seed) | tee $(COV_DIR)/top/runs.txt; \
	  exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
# Each unit bench is built again with line coverage and runs its CI form.
# UNIT_FLAGS and the source lists come from the unit fragments, read after
# this one, so they are used in recipes only.
COV_UNITS := pmem esc_regs mii_ring fmmu_bank sm_bank pb_mux dc_unit io_engine esc_regs_ext cpu

cov_src_pmem         = $(UNIT_SRC_pmem)
cov_src_esc_regs     = $(UNIT_SRC_esc_regs)
cov_src_mii_ring     = $(UNIT_SRC_mii_ring)
cov_src_fmmu_bank    = $(UNIT_SRC_fmmu_bank)
cov_src_sm_bank      = $(UNIT_SRC_sm_bank)
cov_src_pb_mux       = $(UNIT_PB_SRC)
cov_src_dc_unit      = +incdir+tb/unit/dc $(UNIT_DC_SRC)
cov_src_io_engine    = +incdir+tb/unit/io $(UNIT_IO_SRC)
cov_src_esc_regs_ext = +incdir+tb/unit/regs_ext $(UNIT_REGS_EXT_SRC)
cov_src_cpu          = $(UNIT_CPU_SRC)

cov_args_pmem         = $(UNIT_ARGS_pmem)
cov_args_sm_bank      = $(UNIT_ARGS_sm_bank)
cov_args_pb_mux       = $(UNIT_PB_ARGS)
cov_args_dc_unit      = +map=$(UNIT_DC_MAP)
cov_args_esc_regs_ext = +quick +figures=$(UNIT_REGS_EXT_CASE)/figures.txt

cov_flags_io_engine    = $(UNIT_IO_FLAGS)
cov_flags_esc_regs_ext = $(UNIT_REGS_EXT_FLAGS)

define cov_unit_build
.PHONY: coverage-build-$(1)
coverage-build-$(1):
	@rm -rf $(COV_DIR)/unit/$(1)/obj $(COV_DIR)/unit/$(1)/data
	@mkdir -p $(COV_DIR)/unit/$(1)/data
	verilator $$(or $$(cov_flags_$(1)),$$(UNIT_FLAGS)) --coverage-line --top-module tb_$(1) \
	  --Mdir $(COV_DIR)/unit/$(1)/obj -o Vtb_$(1) $$(UNIT_COMMON) $$(cov_src_$(1)) \
	  > $(COV_DIR)/unit/$(1)/build.log 2>&1 || { tail -n 20 $(COV_DIR)/unit/$(1)/build.log; exit 1; }
endef
$(foreach unit,$(COV_UNITS),$(eval $(call cov_unit_build,$(unit))))

define cov_unit_run
.PHONY: coverage-unit-$(1)
coverage-unit-$(1): coverage-build-$(1)
	UNIT_TIMEOUT=1200 bash $$(UNIT_RUN) pass $(COV_DIR)/unit/$(1)/run $(COV_DIR)/unit/$(1)/obj/Vtb_$(1) \
	  $$(cov_args_$(1)) +verilator+coverage+file+$(abspath $(COV_DIR))/unit/$(1)/data/run.dat
endef
$(foreach unit,$(filter-out cpu,$(COV_UNITS)),$(eval $(call cov_unit_run,$(unit))))

# The CPU bench runs one program per run, as unit-cpu does, with the test
# programs built again here.
.PHONY: coverage-unit-cpu
coverage-unit-cpu: coverage-build-cpu
	@status=0; mkdir -p $(COV_DIR)/unit/cpu/prog; \
	for program in $(UNIT_CPU_SHORT); do \
	  image=$(COV_DIR)/unit/cpu/prog/$$program; \
	  $(UNIT_CPU_CC) -o $$image.elf $(UNIT_CPU_CASES)/$$program.S \
	    && riscv64-unknown-elf-objcopy -O binary $$image.elf $$image.bin \
	    && $(PYTHON) fw/tools/image_hex.py $$image.bin -o $$image.hex \
	    || { echo "FAIL CPU test program $$program does not build"; status=1; continue; }; \
	  case $$program in cpu_reset) extra="$(UNIT_CPU_ARGS_cpu_reset)" ;; *) extra="" ;; esac; \
	  bash $(UNIT_RUN) pass $(COV_DIR)/unit/cpu/run/$$program $(COV_DIR)/unit/cpu/obj/Vtb_cpu \
	    +program=$$program +firmware=$$image.hex $$extra \
	    +verilator+coverage+file+$(abspath $(COV_DIR))/unit/cpu/data/$$program.dat || status=1; \
	done; \
	exit $$status

coverage-unit:
	@status=0; \
	for unit in $(COV_UNITS); do $(MAKE) --no-print-directory coverage-unit-$$unit || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Merge and report
# ----------------------------------------------------------------------------
# Every .dat of the runs is merged. A run that ends on $fatal writes none,
# so the run lists above say which runs failed. The package and the two I/O
# register wrappers hold no statement, so they carry no coverage data.
COV_NO_LINES := rtl/common/floe_esc_pkg.sv rtl/common/io_in_reg.sv rtl/common/io_out_reg.sv

coverage-report:
	@mkdir -p $(COV_DIR)
	@ls $(COV_DIR)/top/data/*.dat > /dev/null 2>&1 \
	  || { echo "FAIL no top-level coverage data in $(COV_DIR)/top/data"; exit 1; }
	verilator_coverage --write $(COV_DIR)/merged.dat --write-info $(COV_DIR)/merged.info \
	  $(wildcard $(COV_DIR)/top/data/*.dat) $(wildcard $(COV_DIR)/unit/*/data/*.dat)
	verilator_coverage --write-info $(COV_DIR)/top.info $(wildcard $(COV_DIR)/top/data/*.dat)
	@echo "Top-level testbench alone"
	-$(PYTHON) scripts/coverage_report.py report --info $(COV_DIR)/top.info --files rtl/files.f \
	  --target $(COV_TARGET) --no-lines $(COV_NO_LINES) | tee $(COV_DIR)/top_report.txt
	@echo "Top-level and unit testbenches merged"
	$(PYTHON) scripts/coverage_report.py report --info $(COV_DIR)/merged.info --files rtl/files.f \
	  --target $(COV_TARGET) --no-lines $(COV_NO_LINES) --annotate $(COV_DIR)/annotated \
	  | tee $(COV_DIR)/report.txt; \
	  exit $${PIPESTATUS[0]}

# The top-level runs come first, so a unit bench that fails to build still
# leaves a report. A failing run fails the target after the report.
coverage:
	@status=0; \
	$(MAKE) --no-print-directory coverage-top || status=1; \
	$(MAKE) --no-print-directory coverage-unit || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test of the report
# ----------------------------------------------------------------------------
# Each bad input must fail the report, and the good one must pass.
COV_CASES := tests/cases/release

coverage-selftest:
	$(PYTHON) scripts/coverage_report.py selftest --cases $(COV_CASES)

CI_TARGETS += coverage-selftest
