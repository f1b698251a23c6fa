# ============================================================================
# top_detail_route.tcl : the top's fill and detailed routing
# ============================================================================
# As detail_route.tcl, with the top's own changes of top_route_prep.tcl
# made on the global route first.

source flow/common.tcl
source flow/top_route_prep.tcl
source flow/top_routing.tcl
source flow/top_timing.tcl
open_stage_on_wires $build_dir/global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- guides
# The global route's stage ends with the incremental routes of its
# repairs, whose detours the detailed route follows. Run 27's stage read
# -543.6 ps on them and -139.7 ps once the same placement was routed
# again from scratch, so the guides are made again here.
# The layer capacity and the trunk's rule are as in the global route stage.
top_layer_adjustments
set trunk_rule [trunk_rule_off]
global_route \
  -congestion_report_file $build_dir/reports/congestion_guides.rpt \
  -verbose
set trunk_rule_nets [trunk_rule_on $trunk_rule]

estimate_parasitics -global_routing
set report $build_dir/reports/route_guides_timing.txt
file delete $report
foreach check {max min} {
  report_worst_slack -$check -digits 1 >> $report
  report_tns -$check -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -format end >> $report

# ---------------------------------------------------------------- the top's changes
set channel [open $build_dir/reports/route_prep.txt w]
puts $channel [format "trunk_rule_nets %d" $trunk_rule_nets]
puts $channel [format "port_net_rule_cleared %d" [prep_trunk_rule]]
foreach net {VDD VSS} {
  puts $channel [format "band_straps_trimmed_%s %d" $net [prep_band_straps $net]]
}
close $channel

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
# Twenty iterations: run 45's route came down to one marker (M3 metal
# spacing) by its 17th iteration and held it to its 41st, which alone
# took over ten minutes. A second detailed_route on the routed
# database, with only the wires at a marker removed, routes the whole
# design again from its guides (a probe on the partition's route: the
# same track assignment and first iteration as its first route), so it
# is no repair. Markers left stand in the route report; one between a
# supply via and a signal wire is repaired on the ECO database by
# drc_eco.tcl, and any other is left to signoff's routing and drc checks.
detailed_route \
  -output_drc      $build_dir/reports/route_drc.rpt \
  -droute_end_iter 20 \
  -verbose         1

set channel [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $build_dir/reports/route.txt w]
puts $channel [format "router_violations %d" $markers]
close $channel

save_stage route
