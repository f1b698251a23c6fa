# ============================================================================
# route.tcl : global and detailed routing, fill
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

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build_dir/reports/global_route_timing.txt
report_worst_slack -min -digits 1 >> $build_dir/reports/global_route_timing.txt

save_stage global_route

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc            $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer  $min_routing_layer \
  -top_routing_layer     $max_routing_layer \
  -verbose               1

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route
save_picture $build_dir/route.png
