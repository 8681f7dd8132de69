// ============================================================================
// sm.vlt
// Lint waivers of the SyncManager bank
// ============================================================================

`verilator_config

// Repeat request and acknowledge change no buffer state
lint_off -rule UNUSEDSIGNAL -file "*rtl/sm/sm_unit.sv" -match "*'cfg'[2,0]*"
