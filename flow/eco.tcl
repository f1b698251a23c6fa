# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/route.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef

set report $build_dir/reports/eco_timing.txt
set channel [open $report w]
puts $channel "before"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# ---------------------------------------------------------------- repair
# Only new and resized cells may move, so that the rest of the wiring stays.
# Extracted wires leave little to guess, so the margins are small.
set eco_setup_margin 5
set eco_hold_margin  $hold_margin
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
# Slews first: signoff's extraction read up to 0.36 ns on long scan hops
# against the library's 0.32 ns, so the ECO keeps a tenth below it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, moved or resized cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [$inst getLocation]
      && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# ---------------------------------------------------------------- route
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -verbose    1

set channel [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set channel [open $build_dir/reports/eco.txt w]
puts $channel [format "router_violations %d" $markers]
puts $channel [format "nets_rerouted     %d" [dict size $touched]]
close $channel

save_stage eco
