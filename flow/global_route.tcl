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

# ---------------------------------------------------------------- repair
# Placement's estimate runs straight across the SRAMs, and scan hops and
# short nets routed round the receive queue's SRAM missed the slew limit
# (run 30, up to 0.590 ns on a 52 um hop). The routed estimate sees the
# way round, so slews and loads are repaired on it, with a smaller margin
# than placement's to keep the change small, and the touched nets are
# routed again. A full route after repair had stopped with GRT-0232 or
# left overflow (run 24), so the reroute is incremental.
estimate_parasitics -global_routing
set cells_before [llength [get_cells *]]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
set repair_cells [expr {[llength [get_cells *]] - $cells_before}]

# ---------------------------------------------------------------- reports
set report $build_dir/reports/global_route_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set channel [open $report a]
puts $channel "repair_cells $repair_cells"
close $channel
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

set slvt_percent [report_vt_mix $build_dir/reports/global_route_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage global_route
save_picture $build_dir/global_route.png
