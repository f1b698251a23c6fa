# ============================================================================
# global_route.tcl : global routing and timing repair on its parasitics
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- global route
# A quarter of every layer's capacity is held back, as the platform does,
# for the detailed router's pin access.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route \
  -congestion_report_file $build_dir/reports/congestion.rpt \
  -verbose

# ---------------------------------------------------------------- reports
# Nothing is repaired here. The partition's first route needs extra
# iterations to clear its overflow, and a route after repair then stops
# with GRT-0232 or leaves overflow (run 24: 28 edges after 43 buffers on
# 24 slew nets). The last misses are left to the ECO on the routed database.
estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

set slvt_percent [report_vt_mix $build_dir/reports/global_route_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage global_route
save_picture $build_dir/global_route.png
