# ============================================================================
# detail_route.tcl : fill, then detailed routing
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- fill
# Fill and decap go in before the wires, so that the router sees their
# metal and no decap lands beside a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
# The partition's router left 11 markers from its sixth iteration on and
# would go on to its 64th, so the run ends after the twelfth and saves
# what it has. Markers left stand in the route report.
detailed_route \
  -output_drc      $build_dir/reports/route_drc.rpt \
  -droute_end_iter 12 \
  -verbose         1

set channel [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $build_dir/reports/route.txt w]
puts $channel [format "router_violations %d" $markers]
close $channel

save_stage route
