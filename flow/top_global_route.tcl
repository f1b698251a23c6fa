# ============================================================================
# top_global_route.tcl : global routing of the top level
# ============================================================================

source flow/common.tcl
source flow/top_routing.tcl
source flow/top_timing.tcl
open_stage_on_wires $build_dir/cts.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- global route
# Layer capacity and the trunk's rule as in top_routing.tcl. The rule stays
# off through the repairs' incremental routes and goes back on at the end.
top_layer_adjustments
set trunk_rule [trunk_rule_off]
global_route \
  -congestion_report_file $build_dir/reports/congestion.rpt \
  -verbose

# ---------------------------------------------------------------- repair
# The placement estimate reads the strip's wires short. Run 20 met setup
# after its tree and missed it at 1,117 endpoints on the routed estimate
# (-184.1 ps), and its hold moved by up to 42 ps (run 19). Each repair
# routes its own changes incrementally, so the legalization that follows
# gets a bracket of its own. Setup repair inside that bracket stopped with
# GRT-0228 (run 20).
# Only the cells that a repair added or resized are legalized, the rest
# locked in place. Run 40's full legalization after 1,172 slew buffers
# moved enough cells that the incremental route was still in its maze
# stage 80 minutes later.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {masters report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalize_changed: [llength $locked] cells locked"
  global_route -start_incremental
  if {[catch {detailed_placement} message]} {
    puts "legalize_changed: $message, so every cell is legalized"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $report
}

# scan_en is a constant under the functional case analysis, so repair
# would leave its nets alone. Run 27's routed clock-gate SE pins then
# read up to 0.867 ns of slew, so the analysis is lifted while it runs.
estimate_parasitics -global_routing
set masters [cell_masters]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
legalize_changed $masters $build_dir/reports/congestion_design.rpt

# Hold repair may use the kit's hold buffers, as in the tree stage. On run
# 43's routed estimate the port inputs missed hold by up to 85.9 ps at 2,535
# endpoints after the tree stage had met it, and BUFx2 alone would again
# have crowded the AXI pins.
estimate_parasitics -global_routing
set masters [cell_masters]
repair_timing -setup -setup_margin $setup_margin
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
legalize_changed $masters $build_dir/reports/congestion_timing.rpt

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.txt
file delete $report
foreach check {max min} {
  report_worst_slack -$check -digits 1 >> $report
  report_tns -$check -digits 1 >> $report
}
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 5 -format end >> $report
}

set slvt_percent [report_vt_mix $build_dir/reports/global_route_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

set channel [open $build_dir/reports/global_route_trunk.txt w]
puts $channel [format "trunk_rule_nets %d" [trunk_rule_on $trunk_rule]]
close $channel

save_stage global_route
save_picture $build_dir/global_route.png
