# ============================================================================
# xcheck.mk
# Four-state Icarus runs of the units and the device after reset
# ============================================================================

XCHECK_DIR := $(REL_DIR)/xcheck

# Each unit runs alone with idle inputs. Icarus 13 cannot yet read mii_tx
# and dc_rx_stamp (an enum assigned from a ternary), sm_bank and dc_unit (a
# struct member of an unpacked array element) or cpu_subsystem under
# floe_esc_top (a string parameter passed on to a typed one). mii_port,
# sm_bank and dc_unit are left out here, and xcheck-top, which runs the
# whole device, fails to compile until those files change.
XCHECK_RTL := rtl/common/floe_esc_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
              rtl/common/io_in_reg.sv tb/sim/ecp5_io_regs.sv \
              rtl/pmem/pmem_block.sv rtl/pmem/pmem.sv \
              rtl/regs/esc_regs_watchdog.sv rtl/regs/esc_regs_leds.sv rtl/regs/mdio_master.sv \
              rtl/regs/eeprom_master.sv rtl/mii/mii_clock_monitor.sv rtl/mii/mii_rx.sv \
              rtl/ring/port_ring.sv rtl/sm/sm_unit.sv rtl/pb/pb_mux.sv rtl/epu/fmmu_bank.sv \
              rtl/io/io_channel.sv rtl/io/io_engine.sv \
              rtl/cpu/cpu_muldiv.sv rtl/cpu/cpu_core.sv rtl/cpu/cpu_ram.sv rtl/cpu/cpu_bridge.sv \
              rtl/cpu/cpu_bridge_core.sv rtl/cpu/cpu_subsystem.sv rtl/top/clock_reset.sv tb/sim/ecp5_pll.sv
XCHECK_TB  := tb/xcheck/tb_xcheck.sv
XCHECK_BAD := tests/cases/release/xcheck_unreset.sv

# Warnings about always_* sensitivity and tasks in always_ff are expected
XCHECK_CC = iverilog -g2012 -DSIMULATION -s tb_xcheck \
  -P tb_xcheck.PROTECT_END=$$(cat $(REL_FW_DIR)/protect_end.txt)

.PHONY: xcheck xcheck-selftest

$(XCHECK_DIR)/tb_xcheck.vvp: $(XCHECK_RTL) $(XCHECK_TB) $(REL_FW_DIR)/protect_end.txt mk/xcheck.mk
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_CC) -o $@ $(XCHECK_RTL) $(XCHECK_TB) > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized" $(XCHECK_DIR)/build.log | tail -20; exit 1; }

$(XCHECK_DIR)/tb_xcheck_bad.vvp: $(XCHECK_RTL) $(XCHECK_TB) $(XCHECK_BAD) $(REL_FW_DIR)/protect_end.txt mk/xcheck.mk
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_CC) -DXCHECK_BAD_CASE -o $@ $(XCHECK_RTL) $(XCHECK_TB) $(XCHECK_BAD) > $(XCHECK_DIR)/build_bad.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized" $(XCHECK_DIR)/build_bad.log | tail -20; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# run_unit.sh judges the PASS and FAIL lines and the summary, as for the unit
# benches. The firmware comes in by plusarg. In 100 us the firmware clears
# its RAM and reaches port B at about 70 us.
XCHECK_RUN = bash tb/unit/run_unit.sh

xcheck: $(XCHECK_DIR)/tb_xcheck.vvp $(REL_FW_DIR)/firmware.hex
	$(XCHECK_RUN) pass $(XCHECK_DIR)/run tb/xcheck/run_vvp.sh $< +firmware=$(REL_FW_DIR)/firmware.hex

# The bench with an unreset valid flag must fail on that flag. The flag is
# unknown from the first sample, so 20 us are enough.
xcheck-selftest: $(XCHECK_DIR)/tb_xcheck_bad.vvp $(REL_FW_DIR)/firmware.hex
	$(XCHECK_RUN) fail $(XCHECK_DIR)/selftest tb/xcheck/run_vvp.sh $< +firmware=$(REL_FW_DIR)/firmware.hex +run_us=20
	@grep -q "^FAIL xcheck_unreset.valid: unknown value" $(XCHECK_DIR)/selftest.log \
	  || { echo "FAIL the bad case did not fail on xcheck_unreset.valid"; exit 1; }
	@echo "bad case fails on xcheck_unreset.valid"

# ----------------------------------------------------------------------------
# Whole device
# ----------------------------------------------------------------------------
# floe_esc_top with the PLL, I/O register and pad models of tb/sim. The
# firmware reaches port B at about 70 us, so 150 us cover its first accesses.
XCHECK_TOP_RTL := $(RTL_FILES) $(shell grep -v '^\s*\(#\|$$\)' tb/sim/files.f)
XCHECK_TOP_TB  := tb/xcheck/tb_xcheck_top.sv

XCHECK_TOP_CC = iverilog -g2012 -DSIMULATION -s tb_xcheck_top \
  -P tb_xcheck_top.PROTECT_END=$$(cat $(REL_FW_DIR)/protect_end.txt)

.PHONY: xcheck-top xcheck-top-selftest

$(XCHECK_DIR)/tb_xcheck_top.vvp: $(XCHECK_TOP_RTL) $(XCHECK_TOP_TB) $(REL_FW_DIR)/protect_end.txt mk/xcheck.mk
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_TOP_CC) -o $@ $(XCHECK_TOP_RTL) $(XCHECK_TOP_TB) > $(XCHECK_DIR)/build_top.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized" $(XCHECK_DIR)/build_top.log | tail -20; exit 1; }

$(XCHECK_DIR)/tb_xcheck_top_bad.vvp: $(XCHECK_TOP_RTL) $(XCHECK_TOP_TB) $(XCHECK_BAD) $(REL_FW_DIR)/protect_end.txt mk/xcheck.mk
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_TOP_CC) -DXCHECK_BAD_CASE -o $@ $(XCHECK_TOP_RTL) $(XCHECK_TOP_TB) $(XCHECK_BAD) > $(XCHECK_DIR)/build_top_bad.log 2>&1 \
	  || { grep -v "sorry: constant selects\|cannot be synthesized" $(XCHECK_DIR)/build_top_bad.log | tail -20; exit 1; }

# Icarus runs the whole device at about 1.5 us of simulated time a second
xcheck-top: $(XCHECK_DIR)/tb_xcheck_top.vvp $(REL_FW_DIR)/firmware.hex
	UNIT_TIMEOUT=900 $(XCHECK_RUN) pass $(XCHECK_DIR)/top tb/xcheck/run_vvp.sh $< +firmware=$(REL_FW_DIR)/firmware.hex

xcheck-top-selftest: $(XCHECK_DIR)/tb_xcheck_top_bad.vvp $(REL_FW_DIR)/firmware.hex
	UNIT_TIMEOUT=900 $(XCHECK_RUN) fail $(XCHECK_DIR)/top_selftest tb/xcheck/run_vvp.sh $< +firmware=$(REL_FW_DIR)/firmware.hex +run_us=20
	@grep -q "^FAIL xcheck_unreset.valid: unknown value" $(XCHECK_DIR)/top_selftest.log \
	  || { echo "FAIL the bad case did not fail on xcheck_unreset.valid"; exit 1; }
	@echo "bad case fails on xcheck_unreset.valid"

CI_TARGETS += xcheck xcheck-selftest xcheck-top xcheck-top-selftest
