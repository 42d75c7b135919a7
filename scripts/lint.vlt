`verilator_config
// ============================================================================
// lint.vlt : lint waivers
// ============================================================================

// Package constants are shared by units that each use only some of them.
lint_off -rule UNUSEDPARAM -file "*/manresa_pkg.sv"
