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

# write_timing_model counts an input's driving cell into every arc, and
# set_drive does not take a driving cell off again, so the functional
# constraints are read from a copy without set_driving_cell.
set sdc_dir [exec mktemp -d]
foreach file [glob flow/constraints/$design.*.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  if {[regexp -line {^[^#]*set_driving_cell} $text]} {
    error "$file: a set_driving_cell is left after filtering"
  }
  set channel [open $sdc_dir/[file tail $file] w]
  puts -nonewline $channel $text
  close $channel
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $sdc_dir/$design.func.sdc
file delete -force $sdc_dir
set_propagated_clock [all_clocks]

set_parasitics
read_spef $from_dir/$design/final.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib.partial
file rename -force $out_dir/${design}_$corner.lib.partial $out_dir/${design}_$corner.lib
