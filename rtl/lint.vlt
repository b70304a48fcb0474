`verilator_config
// ============================================================================
// lint.vlt
// Lint waivers for the whole-design check
// ============================================================================

// kit blackbox views have no bodies
lint_off -file "*sky130_fd_sc_hd__blackbox.v"

// the AHB bridge samples the synchronised core reset as data to see it from hclk
lint_off -rule SYNCASYNCNET -file "*sukhona_zgw.sv"
