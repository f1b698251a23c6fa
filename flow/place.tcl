# ============================================================================
# place.tcl : electrical and timing repair, detailed placement
# ============================================================================

source flow/common.tcl
open_stage $build_dir/global_place.odb

# The partial blockages at the SRAM pin edges have steered global placement.
# The legalizer takes them as hard and rejects the row-end caps under them,
# so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The top's fences have steered global placement too. The legalizer takes a
# region as a fence against every cell outside its group, and the port and
# repair buffers that land in one join no group, so the regions go as well.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- ties
# Synthesis leaves one tie cell of each kind for the whole level. At the top
# those two drove 17 and 20 pins from one end of the strip to the other
# (6.6 ns of slew at the reset synchronizers on run 23's routed estimate),
# so every constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 $tie_lo_cell/L
repair_tie_fanout -separation 0.5 $tie_hi_cell/H
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Every port that switches gets its own buffer, then slew, capacitance and
# fanout are repaired before the setup paths. Both commands skip constant
# nets, and scan enable is one under the functional case analysis, which
# would leave the scan_en pin driving every scan flop. The analysis is
# lifted while they run.
unset_case_analysis [get_ports scan_en]
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# Setup repair comes last, on the final cell order, so that no later move
# undoes it. Its new and resized cells are then legalized in place.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

# ---------------------------------------------------------------- checks
global_connect
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set report $build_dir/reports/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

set slvt_percent [report_vt_mix $build_dir/reports/place_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage place
save_picture $build_dir/place.png
