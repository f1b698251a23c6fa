# ============================================================================
# final.tcl : hand-off database, netlist, DEF, parasitics and reports
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/$::env(FINAL_STAGE).odb
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- checks
check_placement -verbose

# ---------------------------------------------------------------- names
# Stitching moves each scan_out port to its chain's last buffer and leaves
# the port's old net, a tie, under the port's name. A netlist written from
# the database would then join that tie to the port, so such nets are
# renamed first.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "port_clash_$renamed"
    incr renamed
  }
}
puts "renamed $renamed nets that carried a port's name"

# ---------------------------------------------------------------- hand-off
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/final.odb.partial
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/final.v
file rename -force $build_dir/final.odb.partial $build_dir/final.odb

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# ---------------------------------------------------------------- reports
set report $build_dir/reports/final_timing.txt
report_worst_slack -max -digits 1 >  $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report

report_vt_mix $build_dir/reports/final_cells.txt
save_picture $build_dir/final.png
