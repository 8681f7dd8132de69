// ============================================================================
// common.vlt
// Lint waivers shared by the whole design
// ============================================================================

`verilator_config

// Device primitives
// The black boxes have no bodies, so their ports are never used or driven.
lint_off -file "*flow/ecp5_cells.sv"
