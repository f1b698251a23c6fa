# ============================================================================
# views.tcl : abstract and timing views of a hardened level
# ============================================================================

source flow/common.tcl

# One corner a session, since with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(CORNER)
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
read_libraries [list $corner]
read_db $build_dir/$view_stage.odb

# ---------------------------------------------------------------- abstract
# Every layer that the block uses is blocked whole over its area, so the
# top routes across it only above its top layer.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef.partial
  file rename -force $build_dir/$design.lef.partial $build_dir/$design.lef
}

# ---------------------------------------------------------------- timing
set ::clock_tree_built [expr {$view_stage ni {floorplan pdn global_place place}}]
read_constraints_undriven
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitics
if {$view_stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib.partial
file rename -force $build_dir/${design}_$corner.lib.partial $build_dir/${design}_$corner.lib
