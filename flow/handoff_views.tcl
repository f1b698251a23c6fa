# ============================================================================
# handoff_views.tcl : hand-off abstract or timing view of a level
# ============================================================================

source flow/common.tcl
set_thread_count $::env(VIEWS_THREADS)

# The final database may come from another build folder than this
# checkout's. A hardened block is timed by the views written beside this
# level's, not by those that the flow wrote for the block.
set from_dir $::env(VIEWS_FROM)
set out_dir  $::env(VIEWS_OUT)
set view     $::env(VIEW)

foreach corner {slow fast typical} {
  set block_libs($corner) {}
  foreach block $hardened_blocks {
    lappend block_libs($corner) $out_dir/${block}_$corner.lib
  }
}

# ---------------------------------------------------------------- abstract
if {$view eq "lef"} {
  read_db $from_dir/$design/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.partial
  file rename -force $out_dir/$design.lef.partial $out_dir/$design.lef
  exit
}

# ---------------------------------------------------------------- timing
# One corner a session, since with several loaded every view takes the
# slow corner's clock-to-output.
set corner $view
read_libraries [list $corner]
read_db $from_dir/$design/final.odb

set ::clock_tree_built 1
read_constraints_undriven
set_propagated_clock [all_clocks]

set_parasitics
read_spef $from_dir/$design/final.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib.partial
file rename -force $out_dir/${design}_$corner.lib.partial $out_dir/${design}_$corner.lib
