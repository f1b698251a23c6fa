# ============================================================================
# extract.tcl : parasitics of a routed stage for the ECO
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/$::env(STAGE).odb

# Extraction drops the router's patches from the database, so this session
# writes only the SPEF and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
