// ============================================================================
// gate_sim.vlt
// Lint waivers of the gate-level run
// ============================================================================

`verilator_config

// Netlist cells leave unused pins open
lint_off -rule PINMISSING -file "*floe_esc_flat.v"

// Parameter strings of the project's cell models
lint_off -rule WIDTHEXPAND -file "*ecp5_gate_cells.v"

// The block RAM model clears its output latch from a second process in
// asynchronous reset mode. The PLL model computes its half periods at run
// time.
lint_off -rule MULTIDRIVEN -file "*ecp5_gate_cells.v"
lint_off -rule ZERODLY -file "*ecp5_pll.sv"
