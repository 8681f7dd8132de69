// ============================================================================
// pmem_regs.vlt
// Lint waivers for pmem and esc_regs
// ============================================================================

`verilator_config

// Package constants serve every unit, so each unit leaves most of them unused
lint_off -rule UNUSEDPARAM -file "*floe_esc_pkg.sv"

// The byte access functions take whole register addresses and use only some bits
lint_off -rule UNUSEDSIGNAL -file "*esc_regs.sv" -match "*function variable*'address'*"

// SyncManagers 8 to 15 have no ECAT event request bit
lint_off -rule UNUSEDSIGNAL -file "*esc_regs.sv" -match "*'sm_ecat_events'[15:8]*"

// Each watchdog instance uses only the outputs that its rule needs
lint_off -rule PINCONNECTEMPTY -file "*esc_regs.sv" -match "*'expired_next'*"
lint_off -rule PINCONNECTEMPTY -file "*esc_regs.sv" -match "*'running*'*"
