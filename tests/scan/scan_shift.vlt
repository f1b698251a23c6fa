`verilator_config
// ============================================================================
// scan_shift.vlt : Verilator settings of the scan shift bench
// ============================================================================

// The partition's code is built once for its eight instances at the top
no_inline -module "tne_link"
