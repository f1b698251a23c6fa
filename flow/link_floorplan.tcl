# ============================================================================
# link_floorplan.tcl : outline, SRAMs, pins and taps of the partition
# ============================================================================

source flow/common.tcl

# ---------------------------------------------------------------- netlist
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $design

set scan_flops [insert_scan_flops]

# ---------------------------------------------------------------- outline
# The core holds the scan netlist at the starting utilization, counted as
# standard-cell area over the core less the SRAMs. Eight outlines in a row
# under the top's strip must also give the top its aspect ratio:
#   8 w + 7 channel + 2 margin = aspect (h + strip + 2 margin)
#   (w - 2 core_margin_x) (h - 2 core_margin_y) = core area
# which is a quadratic in h. Width then snaps to the grid shared by sites
# and M5 tracks, and height to a row pair.
set block [ord::get_db_block]
set srams {}
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set std_area  [cell_area]
set core_need [expr {$std_area / $target_utilization + $sram_area}]

set slope     [expr {$top_aspect / $row_links}]
set intercept [expr {($top_aspect * ($top_strip + 2 * $row_margin) - ($row_links - 1) * $row_channel - 2 * $row_margin) / $row_links - 2 * $core_margin_x}]
set linear    [expr {$intercept - 2 * $slope * $core_margin_y}]
set constant  [expr {-2 * $intercept * $core_margin_y - $core_need}]
set height    [expr {(-$linear + sqrt($linear * $linear - 4 * $slope * $constant)) / (2 * $slope)}]
set width     [expr {$slope * $height + $intercept + 2 * $core_margin_x}]

set derived_width  [expr {$partition_step * ceil($width / $partition_step)}]
set derived_height [expr {2 * $row_height * ceil($height / (2 * $row_height))}]
lassign $frozen_die die_width die_height

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- SRAMs
# Both SRAMs have every signal pin on their west edge. The replay buffer
# sits east at R0 and the receive queue west at MY, so both pin edges face
# the link layer in the central column. The replay buffer's top leaves a
# band along the north edge for the half-bus registers, and the receive
# queue sits below it, nearer the lanes that fill it. Facing each other at
# one height, the two pin edges and the buses between the lanes and the
# half-bus overflowed the column in global routing. Heights snap to
# 2.16 um, where rows and M4 tracks coincide, so the M4 pins land on tracks.
set core      [$block getCoreArea]
set core_x0   [ord::dbu_to_microns [$core xMin]]
set core_x1   [ord::dbu_to_microns [$core xMax]]
set core_y1   [ord::dbu_to_microns [$core yMax]]
set site_step 0.054

proc find_sram {pattern} {
  set found [lsearch -all -inline -glob [lmap inst $::srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set replay_ram [find_sram $replay_ram_pattern]
set rq_ram     [find_sram $rq_ram_pattern]

set sram_width  [ord::dbu_to_microns [[$replay_ram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$replay_ram getMaster] getHeight]]
set replay_y    [expr {$macro_step * floor(($core_y1 - $north_band - $sram_height) / $macro_step)}]
set rq_y        [expr {$macro_step * floor(($replay_y - $sram_height) / $macro_step)}]
set replay_x    [expr {$core_x0 + $site_step * floor(($core_x1 - $sram_width - $core_x0) / $site_step)}]

place_macro -macro_name [$rq_ram getName]     -location [list $core_x0 $rq_y]      -orientation MY
place_macro -macro_name [$replay_ram getName] -location [list $replay_x $replay_y] -orientation R0
foreach inst $srams {
  $inst setPlacementStatus FIRM
}

# Every data bit turns from M4 to M3 or M5 within a few microns of a pin
# edge, so cells there are held to half density to leave those layers room.
set rq_box     [$rq_ram getBBox]
set replay_box [$replay_ram getBBox]
set rq_edge     [expr {[ord::dbu_to_microns [$rq_box xMax]] + $macro_halo}]
set replay_edge [expr {[ord::dbu_to_microns [$replay_box xMin]] - $macro_halo}]
create_blockage -max_density $pin_edge_density -region [list \
  $rq_edge [ord::dbu_to_microns [$rq_box yMin]] \
  [expr {$rq_edge + $pin_edge_strip}] [ord::dbu_to_microns [$rq_box yMax]]]
create_blockage -max_density $pin_edge_density -region [list \
  [expr {$replay_edge - $pin_edge_strip}] [ord::dbu_to_microns [$replay_box yMin]] \
  $replay_edge [ord::dbu_to_microns [$replay_box yMax]]]

# ---------------------------------------------------------------- pins
# South edge: lane receive pins west, transmit pins east, under the lane
# front ends. North edge, from west to east: inbound half-bus, then clock,
# configuration, status and scan, then the outbound half-bus, which ends a
# little way over the replay buffer. Pins further over the replay buffer
# would send the outbound bus through the narrow band above it to reach
# the pin edge. The core clock pin sits on the centre line, so that every
# copy takes the top's trunk at the same offset.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set inbound_pins  [port_names {ib_*}]
set middle_pins   [port_names {core_rst_n cfg_* sts_* scan_*}]
set outbound_pins [port_names {ob_*}]

set edge_x0   $core_margin_x
set edge_x1   [expr {$die_width - $core_margin_x}]
set quarter_x [expr {$die_width / 4}]
set half_x    [expr {$die_width / 2}]
set north_x1  [expr {$replay_x + $outbound_overlap}]
set pin_share [expr {($north_x1 - $edge_x0) / ([llength $inbound_pins] + [llength $middle_pins] + [llength $outbound_pins])}]
set middle_x0 [expr {$edge_x0 + [llength $inbound_pins] * $pin_share}]
set middle_x1 [expr {$middle_x0 + [llength $middle_pins] * $pin_share}]

set_io_pin_constraint -region bottom:$edge_x0-$quarter_x -pin_names [port_names {phy_rx0_*}]
set_io_pin_constraint -region bottom:$quarter_x-$half_x  -pin_names [port_names {phy_rx1_*}]
set_io_pin_constraint -region bottom:$half_x-$edge_x1    -pin_names [port_names {phy_tx_* phy_tx0_* phy_tx1_*}]
set_io_pin_constraint -region top:$edge_x0-$middle_x0    -pin_names $inbound_pins
set_io_pin_constraint -region top:$middle_x0-$middle_x1  -pin_names $middle_pins
set_io_pin_constraint -region top:$middle_x1-$north_x1   -pin_names $outbound_pins

set track_pitch 0.048
set clock_x [expr {0.012 + $track_pitch * round(($half_x - 0.012) / $track_pitch)}]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $clock_x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------- taps
# Rows are cut around each SRAM with its halo, which is its keep-out.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------- report
set utilization [expr {100.0 * $std_area / ([core_area] - $sram_area)}]
set channel [open $build_dir/reports/floorplan.txt w]
puts $channel [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $channel [format "derived_die_um  %.3f x %.3f" $derived_width $derived_height]
puts $channel [format "core_area_um2   %.1f" [core_area]]
puts $channel [format "sram_area_um2   %.1f" $sram_area]
puts $channel [format "cell_area_um2   %.1f" $std_area]
puts $channel [format "utilization_pct %.1f" $utilization]
puts $channel [format "scan_flops      %d" $scan_flops]
puts $channel [format "replay_y_um     %.3f" $replay_y]
puts $channel [format "rq_y_um         %.3f" $rq_y]
close $channel

save_stage floorplan
