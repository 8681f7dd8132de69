# ============================================================================
# line.mk
# Distributed clocks over three terminals in a line
# ============================================================================

LINE_DIR   := $(BUILD)/line
LINE_BIN   := $(LINE_DIR)/obj/Vtb_line
LINE_JOBS  ?= 3
LINE_OPT   ?= -O2
LINE_TB    := tb/top/tb_pkg.sv tb/top/tb_clock.sv tb/top/tb_mii_phy.sv \
              tb/line/tb_line_link.sv tb/line/tb_line_terminal.sv tb/line/tb_line.sv
LINE_CPP   := tb/top/tb_frames.cpp tb/model/esc_model.cpp tb/model/frames.cpp
LINE_SIMF  := $(shell grep -v '^\s*\(#\|$$\)' tb/sim/files.f)
LINE_FW    := $(BUILD)/fw/firmware.hex
LINE_FWEND := $(BUILD)/fw/protect_end.txt
LINE_SII   := $(BUILD)/fw/sii_eeprom.hex
LINE_DEPS  := $(RTL_FILES) $(LINE_SIMF) $(LINE_TB) tb/top/tb_env_cpu.svh $(LINE_CPP) \
              tb/model/esc_model.h tb/model/frames.h rtl/files.f tb/sim/files.f

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The runs last hours, so the C++ is optimized, unlike the short top-level
# testbench.
$(LINE_BIN): $(LINE_DEPS) mk/line.mk $(LINE_FW) $(LINE_FWEND) $(LINE_SII)
	@mkdir -p $(LINE_DIR)
	verilator --binary --timing -j $(LINE_JOBS) --top-module tb_line --timescale 1ps/1ps \
	  -GFW_HEX='"$(abspath $(LINE_FW))"' -GFW_PROTECT_END=$$(cat $(LINE_FWEND)) \
	  -GSII_HEX='"$(abspath $(LINE_SII))"' \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	  -Itb/top -Itb/line $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) \
	  -CFLAGS "$(LINE_OPT) -std=c++17 -I$(CURDIR)/tb/model" \
	  --Mdir $(LINE_DIR)/obj -o Vtb_line \
	  $(RTL_FILES) $(LINE_SIMF) $(LINE_TB) $(addprefix $(CURDIR)/,$(LINE_CPP)) \
	  > $(LINE_DIR)/build.log 2>&1 || { tail -n 40 $(LINE_DIR)/build.log; exit 1; }

.PHONY: line-build sim-line sim-line-selftest

line-build: $(LINE_BIN)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Both cases run side by side, outside CI. A run cut off by the time-out
# fails. The selftest moves the expected time by 30 ns in a short static
# run, which must then fail on the 20 ns check.
LINE_RUN     := bash tb/line/run_line.sh
LINE_TIMEOUT ?= 43200
LINE_ARGS    ?=

sim-line: $(LINE_BIN)
	@status=0; \
	LINE_TIMEOUT=$(LINE_TIMEOUT) $(LINE_RUN) pass $(LINE_BIN) $(LINE_DIR)/static +case=static +seed=31 $(LINE_ARGS) & \
	LINE_TIMEOUT=$(LINE_TIMEOUT) $(LINE_RUN) pass $(LINE_BIN) $(LINE_DIR)/moving +case=moving +seed=32 $(LINE_ARGS) & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

sim-line-selftest: $(LINE_BIN)
	LINE_TIMEOUT=$(LINE_TIMEOUT) $(LINE_RUN) fail $(LINE_BIN) $(LINE_DIR)/skewed +case=static +seed=33 \
	  +telegrams=2 +startup_ms=1 +settle_ms=0 +check_ms=2 +line_skew_ns=30
