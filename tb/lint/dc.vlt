// ============================================================================
// dc.vlt
// Lint waivers of the distributed clock unit
// ============================================================================

`verilator_config

// The register byte functions take a whole offset and use only some bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/dc/dc_unit.sv" -match "*function variable*'offset'*"

// The processing unit stamp has no elastic buffer, so it reports no rounding
lint_off -rule PINCONNECTEMPTY -file "*rtl/dc/dc_unit.sv" -match "*'rounding'*"
