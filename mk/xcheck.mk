# ============================================================================
# xcheck.mk
# Four-state Icarus run of the units after reset
# ============================================================================

XCHECK_DIR := $(REL_DIR)/xcheck

# Icarus 13 cannot read mii_rx (named assignment patterns), sm_unit (a named
# pattern in a localparam), epu ("inside"), eeprom_master (a bit select of a
# function result), mii_tx and dc_rx_stamp (an enum assigned from a ternary),
# fmmu_bank (continuous assignment to an unpacked variable element, then an
# assertion failure), port_ring (assertion failure) and pb_mux (a variable
# index in a constant context). Their units, and floe_esc_top with them, are
# left out. Every other unit runs here.
XCHECK_RTL := rtl/common/floe_esc_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
              rtl/pmem/pmem_block.sv rtl/pmem/pmem.sv \
              rtl/regs/esc_regs_watchdog.sv rtl/regs/esc_regs_leds.sv rtl/regs/mdio_master.sv \
              rtl/mii/mii_clock_monitor.sv rtl/io/io_channel.sv rtl/io/io_engine.sv \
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

CI_TARGETS += xcheck xcheck-selftest
