# ============================================================================
# sim.mk
# Top-level Verilator testbench against the reference model
# ============================================================================

SIM_DIR     := $(BUILD)/sim
SIM_BIN     := $(SIM_DIR)/obj/Vtb_top
SIM_JOBS    ?= 4
SIM_OPT     ?= -O0
SIM_SIM_FILES := $(shell grep -v '^\s*\(#\|$$\)' tb/sim/files.f)
SIM_TB      := tb/top/tb_pkg.sv tb/top/tb_clock.sv tb/top/tb_mii_phy.sv tb/top/tb_top.sv
SIM_CPP     := tb/top/tb_frames.cpp tb/model/esc_model.cpp tb/model/frames.cpp
SIM_DEPS    := $(RTL_FILES) $(SIM_SIM_FILES) $(SIM_TB) $(wildcard tb/top/*.svh) $(SIM_CPP) \
               tb/model/esc_model.h tb/model/frames.h rtl/files.f tb/sim/files.f

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Lint warnings of the RTL belong to lint-rtl. The RTL folders are also
# library paths, so a unit file not yet in rtl/files.f is still found.
# The firmware image is built into the RAM's initial contents, as in
# synthesis. A run can load another image with +firmware=<path>.
SIM_FW_HEX := $(BUILD)/fw/firmware.hex
SIM_FW_END := $(BUILD)/fw/protect_end.txt
SIM_SII    := $(BUILD)/fw/sii_eeprom.hex

$(SIM_BIN): $(SIM_DEPS) mk/sim.mk $(SIM_FW_HEX) $(SIM_FW_END) $(SIM_SII)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_JOBS) --top-module tb_top --timescale 1ps/1ps \
	  -GFW_HEX='"$(abspath $(SIM_FW_HEX))"' -GFW_PROTECT_END=$$(cat $(SIM_FW_END)) \
	  -GSII_HEX='"$(abspath $(SIM_SII))"' \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	  -Itb/top $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) -CFLAGS "$(SIM_OPT) -std=c++17 -I$(CURDIR)/tb/model" \
	  --Mdir $(SIM_DIR)/obj -o Vtb_top \
	  $(RTL_FILES) $(SIM_SIM_FILES) $(SIM_TB) $(addprefix $(CURDIR)/,$(SIM_CPP)) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_BIN)

# ----------------------------------------------------------------------------
# Test sets
# ----------------------------------------------------------------------------
SIM_RUN := $(PYTHON) tb/top/run_sim.py --binary $(SIM_BIN) --out $(SIM_DIR) --jobs $(SIM_JOBS)

.PHONY: sim-build sim-short sim-full sim-selftest

sim-short: $(SIM_BIN)
	$(SIM_RUN) --set short

sim-full: $(SIM_BIN)
	$(SIM_RUN) --set full

# A wrong expected byte must make the run fail
sim-selftest: $(SIM_BIN)
	$(SIM_RUN) --selftest

TEST_TARGETS += sim-short
CI_TARGETS   += sim-short sim-selftest
