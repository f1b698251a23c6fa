# ============================================================================
# top_floorplan.tcl : outline, partitions, credit SRAM and pins of the top
# ============================================================================

source flow/common.tcl

# ---------------------------------------------------------------- abstract
# The global router holds back about half of M6 wherever a macro carries an
# obstruction on M5, although nothing at the top connects to the partition
# from above. The top therefore reads the partition's abstract without its
# M5 obstruction and blocks M5 over each partition by a routing obstruction
# of its own, which both routers honour in full and which leaves M6 free.
set abstract_layer M5
set abstract_rects {}
set lines {}
set layer ""
set in_obs 0
set source [open [lindex $block_lefs 0]]
foreach line [split [read $source] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$in_obs && $layer eq $abstract_layer} {
    if {[lindex $words 0] eq "RECT"} {
      lappend abstract_rects [lrange $words 1 4]
    }
    continue
  }
  lappend lines $line
}
close $source
if {[llength $abstract_rects] == 0} {
  error "the partition's abstract has no $abstract_layer obstruction"
}
set block_lefs [list $build_dir/tne_link_top.lef]
set target [open [lindex $block_lefs 0] w]
puts -nonewline $target [join $lines "\n"]
close $target

# ---------------------------------------------------------------- netlist
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $design

set scan_flops [insert_scan_flops]

# ---------------------------------------------------------------- outline
# The partitions sit side by side above a band of rows along the south
# edge, which holds the PHY ports' buffers right at their pins, and the
# strip of top logic runs above them. The outline is five times as wide as
# it is tall, so the row of partitions is centred between end margins on
# the 0.432 um grid.
set db        [ord::get_db]
set block     [ord::get_db_block]
set partition [$db findMaster tne_link]
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

set row_span   [expr {$row_links * $partition_width + ($row_links - 1) * $top_channel}]
set die_height [expr {$phy_band + $macro_halo + $partition_height + $strip_height + 2 * $row_margin}]
set end_margin [expr {$partition_step * ceil(($top_aspect * $die_height - $row_span) / 2 / $partition_step)}]
set die_width  [expr {$row_span + 2 * $end_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_x0  $end_margin
set row_y0  [expr {$core_y0 + $phy_band + $macro_halo}]

# ---------------------------------------------------------------- partitions
# Link L sits L pitches from the west edge, all at R0, so that the PHY pins
# run along the south edge in link order.
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    if {![regexp {([0-9]+)$} [$inst getName] -> link]} {
      error "cannot tell the link of partition [$inst getName]"
    }
    dict set partitions $link $inst
  }
}
if {[dict size $partitions] != $row_links} {
  error "found [dict size $partitions] partitions, expected $row_links"
}

set pitch [expr {$partition_width + $top_channel}]
set abstract_tech_layer [[ord::get_db_tech] findLayer $abstract_layer]
dict for {link inst} $partitions {
  place_macro -macro_name [$inst getName] -location [list [expr {$row_x0 + $link * $pitch}] $row_y0] -orientation R0
  $inst setPlacementStatus FIRM
  lassign [$inst getOrigin] origin_x origin_y
  foreach rect $abstract_rects {
    lassign [lmap value $rect {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbObstruction_create $block $abstract_tech_layer \
      [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]
  }
}

# ---------------------------------------------------------------- credit SRAM
# The credit table sits in the hub at the middle of the strip, with its
# pins to the west like the partition's replay buffer, centred in the
# strip's height. Against the strip's north edge, under the AXI pins, three
# rounds of global routing after placement left 1,550 overflows, against
# 1,212 centred (run 38 and its trial).
set strip_y0 [expr {$row_y0 + $partition_height}]
set credit_ram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $credit_ram_pattern [$inst getName]]} {
    set credit_ram $inst
  }
}
if {$credit_ram eq ""} {
  error "no SRAM matches $credit_ram_pattern"
}
set ram_width  [ord::dbu_to_microns [[$credit_ram getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[$credit_ram getMaster] getHeight]]
set ram_x [expr {0.054 * round(($die_width - $ram_width) / 2 / 0.054)}]
set ram_y [expr {$strip_y0 + $macro_step * round(($core_y1 - $strip_y0 - $ram_height) / 2 / $macro_step)}]
place_macro -macro_name [$credit_ram getName] -location [list $ram_x $ram_y] -orientation R0
$credit_ram setPlacementStatus FIRM

# Every data bit turns from M4 to M3 or M5 within a few microns of the pin
# edge, so cells there are held to part density during global placement,
# as in the partition; place.tcl removes the blockage before legalizing.
set ram_box  [$credit_ram getBBox]
set ram_edge [expr {[ord::dbu_to_microns [$ram_box xMin]] - $macro_halo}]
create_blockage -max_density $pin_edge_density -region [list \
  [expr {$ram_edge - $pin_edge_strip}] [ord::dbu_to_microns [$ram_box yMin]] \
  $ram_edge [ord::dbu_to_microns [$ram_box yMax]]]

# ---------------------------------------------------------------- regions
# Placement spread the tap stages toward the hub, and run 27 missed by
# 203.3 ps from the west tap stage into link 0. The stage registers of each
# tap, which have no logic of their own, are fenced over the partition that
# they serve, as are the APB block's apb_clk registers at the west end by
# its pins. Global placement keeps every other cell out of a fence, so the
# fences are kept narrow.
proc clocked_by {inst port} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  return 0
}

proc fence_registers {name pattern x0 x1 {clock ""}} {
  global block strip_y0 core_y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $strip_y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $core_y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"
        && ($clock eq "" || [clocked_by $inst $clock])} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence $name: no register matches $pattern"
  }
  return $count
}

proc segment_x {link fraction} {
  global partitions
  set box [[dict get $partitions $link] getBBox]
  return [expr {[ord::dbu_to_microns [$box xMin]] + $fraction * [ord::dbu_to_microns [$box getDX]]}]
}

# The west chain's register stage sits in the west half of link 2's
# segment, toward the links that it drives, and its down stage in the
# middle of link 1's. The east chain mirrors it.
set fenced [dict create]
dict set fenced tap_west  [fence_registers tap_west  u_tap2.* [segment_x 2 0.0]  [segment_x 2 0.5]]
dict set fenced tap_east  [fence_registers tap_east  u_tap5.* [segment_x 5 0.5]  [segment_x 5 1.0]]
dict set fenced down_west [fence_registers down_west u_tap1.* [segment_x 1 0.35] [segment_x 1 0.65]]
dict set fenced down_east [fence_registers down_east u_tap6.* [segment_x 6 0.35] [segment_x 6 0.65]]

# Only the APB side of the register block stands by its pins. Its core
# side counts events from the hub and the links, and fenced at the west end
# it missed setup by 306.7 ps at placement (run 31).
dict set fenced apb       [fence_registers apb       u_apb.*  $core_x0             [segment_x 0 0.5] apb_clk]

# ---------------------------------------------------------------- pins
# Each PHY pin lies on the south edge right under the partition pin that
# it feeds, on the same M5 track.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

dict for {link inst} $partitions {
  set origin_x [ord::dbu_to_microns [lindex [$inst getOrigin] 0]]
  foreach mterm [$partition getMTerms] {
    set name [$mterm getName]
    if {![string match phy_* $name]} {
      continue
    }
    set port [string replace $name 0 3 "phy${link}_"]
    set box  [$mterm getBBox]
    set x    [expr {$origin_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $port -layer $pin_ver_layer -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  }
}

# North edge: the fabric's AXI pins and the core clock in the middle over
# the hub, APB and scan at the west end. Each pin takes two M5 tracks.
set track_pitch 0.048
set half_x      [expr {$die_width / 2}]
set clock_x     [expr {0.012 + $track_pitch * round(($half_x - 0.012) / $track_pitch)}]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $clock_x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary

set middle_pins [port_names {core_rst_n s_axi_* m_axi_* dma_tx_space}]
set west_pins   [port_names {apb_* scan_*}]
set middle_half [expr {[llength $middle_pins] * $track_pitch + 1.0}]
set west_end    [expr {$core_x0 + 2 * [llength $west_pins] * $track_pitch + 2.0}]

set_io_pin_constraint -region top:[expr {$half_x - $middle_half}]-[expr {$half_x + $middle_half}] -pin_names $middle_pins
set_io_pin_constraint -region top:$core_x0-$west_end -pin_names $west_pins

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------- taps
# The halo across each channel is half its width, so the channels hold no
# rows. The top's cells sit in the strip, the end margins and the PHY band.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   [expr {$top_channel / 2}] \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------- report
set sram_area  [expr {$ram_width * $ram_height}]
set macro_area [macro_area]
set std_area   [cell_area]
set channel [open $build_dir/reports/floorplan.txt w]
puts $channel [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $channel [format "aspect          %.2f" [expr {$die_width / $die_height}]]
puts $channel [format "partition_um    %.3f x %.3f" $partition_width $partition_height]
puts $channel [format "channel_um      %.3f" $top_channel]
puts $channel [format "strip_um        %.3f" $strip_height]
puts $channel [format "phy_band_um     %.3f" $phy_band]
puts $channel [format "end_margin_um   %.3f" $end_margin]
puts $channel [format "strip_area_um2  %.1f" [expr {[core_area] - $macro_area + $sram_area}]]
puts $channel [format "cell_area_um2   %.1f" $std_area]
puts $channel [format "strip_util_pct  %.1f" [expr {100.0 * $std_area / ([core_area] - $macro_area)}]]
puts $channel [format "scan_flops      %d" $scan_flops]
dict for {name count} $fenced {
  puts $channel [format "fence_%-10s %d" $name $count]
}
close $channel

save_stage floorplan
save_picture $build_dir/floorplan.png
