# ============================================================================
# slew_eco.tcl : buffer ECO for slews on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- parasitics
# The swap ECO left every wire in place, so the routed extraction holds.
read_spef $build_dir/route.spef

# ---------------------------------------------------------------- slow pins
# Each driver whose routed net misses the slew limit at a load gets a
# buffer beside it for those loads, so that the long wire has a strong
# driver and the near loads keep the old one.
set slew_limit [expr {0.9 * 320}]
set slew_eco_buffer BUFx4_ASAP7_75t_L
set late_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} continue
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} continue
  dict lappend late_loads [get_full_name $drivers] [get_full_name $pin]
}
puts "slew ECO: [dict size $late_loads] drivers, [llength [concat {*}[dict values $late_loads]]] loads at or over [format %.0f $slew_limit] ps"

# ---------------------------------------------------------------- buffers
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set index 0
set changed_nets {}
dict for {driver loads} $late_loads {
  set driver_pin [get_pins $driver]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend changed_nets [get_full_name [get_nets -of_objects $driver_pin]]
  insert_buffer -buffer_cell $slew_eco_buffer \
    -net [get_nets -of_objects $driver_pin] \
    -load_pins [get_pins $loads] \
    -location [list $x $y] \
    -buffer_name "slew_eco_buffer_$index" \
    -net_name "slew_eco_net_$index"
  lappend changed_nets "slew_eco_net_$index"
  incr index
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- routing
# A pin beside a new buffer can lose its access point, which stops the
# router with DRT-1231 on a net that was never touched (run 24), so the
# nets of every cell within 3 um of a buffer are routed again too.
set reach [ord::microns_to_dbu 3]
set rerouted [dict create]
foreach name $changed_nets {
  dict set rerouted $name 1
}
set buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *slew_eco_buffer*]
puts "slew ECO: buffers $buffers"
if {[llength $buffers] != $index} {
  error "slew ECO: [llength $buffers] buffers found for $index inserted"
}
foreach buffer $buffers {
  set box [[$block findInst $buffer] getBBox]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "slew ECO: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_slew_eco.rpt

# A pin that still has no access point stops the router (DRT-1231). Its
# net loses its wires too, and the route starts again.
set log $build_dir/slew_eco.log
for {set attempt 0} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc      $build_dir/reports/slew_eco_drc.rpt \
      -droute_end_iter 12 \
      -verbose         1
  } message]} break
  set channel [open $log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt >= 10 || [llength $pins] == 0} {
    error "slew ECO: $message"
  }
  foreach {match pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      puts "slew ECO: $pin has no access point, net [$net getName] routed again"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set channel [open $build_dir/reports/slew_eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "slew ECO: $index buffers, $markers router markers"
if {$markers > 0} {
  error "slew ECO left $markers router markers"
}

save_stage slew_eco
