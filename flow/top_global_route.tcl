# ============================================================================
# top_global_route.tcl : global routing of the top level
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- global route
# M2 to M5 keep the platform's quarter for the detailed router's pin
# access. No cell pin lies on M6 or M7, which carry the strip's long
# wires across the partitions, so they hold back a tenth.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route \
  -congestion_report_file $build_dir/reports/congestion.rpt \
  -verbose

# ---------------------------------------------------------------- hold
# The routed clock trees and data wires moved hold by up to 42 ps from the
# placement estimate (run 19, 648 endpoints). The buffers go in by an
# incremental route, which took 11 minutes for 1,907 of them there.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_hold.rpt

# ---------------------------------------------------------------- reports
# As in the partition, the last setup misses are left to an ECO on the
# routed database.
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

save_stage global_route
save_picture $build_dir/global_route.png
