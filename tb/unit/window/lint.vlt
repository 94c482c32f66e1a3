// ============================================================================
// lint.vlt : lint waivers for the sample window unit
// ============================================================================
`verilator_config
// wrapper cells are shared with the whole design
lint_off -rule UNUSEDPARAM -file "*lib/fpga/*"
