// ============================================================================
// io.vlt
// Lint waivers of the I/O channels and io_engine
// ============================================================================

`verilator_config

// Event times
// An event entry keeps only the low 40 bits of system time, and the reader
// extends them, so the upper bits of the time input are not read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/io/io_engine.sv" -match "*'system_time'[63:40]*"

// SyncManager fields
// The run rule reads only start, length, mode, direction, enable, the PDI
// deactivate bit and, for SyncManager 2, the PDI event bit.
lint_off -rule UNUSEDSIGNAL -file "*rtl/io/io_engine.sv" -match "*'input_cfg'[6:4,2,0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/io/io_engine.sv" -match "*'output_cfg'[6,4,2,0]*"
