// ============================================================================
// cpu.vlt
// Lint waivers of the CPU subsystem
// ============================================================================

`verilator_config

// Configuration initial values
// The reset sequence, the reset cause and the clk_cpu side of the bridge
// handshake must outlive a CPU reset, so they start from their configuration
// value and no reset touches them.
lint_off -rule PROCASSINIT -file "*rtl/cpu/cpu_subsystem.sv"
lint_off -rule PROCASSINIT -file "*rtl/cpu/cpu_bridge.sv"

// The register-use flags serve the hazard check in decode only
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'e_dec'[54:53]*"

// An image without a protected part makes the store check constant
lint_off -rule UNSIGNED -file "*rtl/cpu/cpu_core.sv" -match "*Comparison is constant*"

// Port B parity errors change nothing for the firmware
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_subsystem.sv" -match "*'pb_perr'*"
