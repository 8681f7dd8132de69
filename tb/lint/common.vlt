// ============================================================================
// common.vlt
// Lint waivers shared by the whole design
// ============================================================================

`verilator_config

// Device primitives
// The black boxes have no bodies, so their ports are never used or driven.
lint_off -file "*flow/ecp5_cells.sv"

// Top level
// SYNC1 reaches only its pin; no unit acts on the SYNC1 pulse.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/floe_esc_top.sv" -match "*sync1_pulse*"
