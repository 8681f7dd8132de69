// ============================================================================
// mii.vlt
// Lint waivers of the MII ports, ring and top level
// ============================================================================

`verilator_config

// Primitive models
// The models take the vendor primitive names, and the PLL model schedules
// its output edges with blocking assignments and delays.
lint_off -rule DECLFILENAME -file "*tb/sim/ecp5_*.sv"
lint_off -rule BLKSEQ       -file "*tb/sim/ecp5_pll.sv"

// The PLL model ignores phase shift, dynamic phase, standby and the unused
// outputs, so their parameters and inputs are accepted and not read.
lint_off -rule UNUSEDPARAM  -file "*tb/sim/ecp5_pll.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/sim/ecp5_pll.sv"
lint_off -rule ZERODLY      -file "*tb/sim/ecp5_pll.sv"
lint_off -rule UNUSEDPARAM  -file "*tb/sim/ecp5_io_regs.sv" -match "*GSR*"

// Configuration initial values
// Synchronizers, presence toggles, the power-on counter and the core phase
// are never reset and start from their configuration value.
lint_off -rule PROCASSINIT -file "*rtl/common/sync_2ff.sv"
lint_off -rule PROCASSINIT -file "*rtl/mii/mii_*.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/floe_esc_top.sv"  -match "*core_phase*"
lint_off -rule PROCASSINIT -file "*rtl/top/clock_reset.sv"   -match "*por_*"

// Data path reset request
// path_enable is a clk_core register that asserts the RX and TX domain
// resets asynchronously and is also read in clk_core.
lint_off -rule SYNCASYNCNET -file "*rtl/mii/mii_port.sv" -match "*path_enable*"

// PLL outputs not used
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.sv"

// Port number kept for the fixed instance interface
lint_off -rule UNUSEDPARAM -file "*rtl/mii/mii_port.sv" -match "*PORT*"

// Units not present
// Channel, LATCH and CPU inputs wait for the I/O channels, distributed clocks
// and CPU subsystem, and the idle port B and PDI returns have no reader yet.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'latch*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'ch_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'clk_cpu'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'rst_cpu_n'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'dl_control'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'b_rvalid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'b_rdata'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'b_perr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'pb_res_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'pdi_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'al_control'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/floe_esc_top.sv" -match "*'wdog_pd_expired'*"

// The pad buffers of MDIO and SDA are released and their inputs unused
// until the MDIO and EEPROM masters exist.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/floe_esc_top.sv" -match "*'O'*"
