# ============================================================================
# gray_top_faults.tcl : Gray pointer faults that the top's report must find
# ============================================================================

# ---------------------------------------------------------------- late bit
# The cell that drives one bit of u_link3's lane-0 write pointer is derated
# thirty times late, about 650 ps at SS, so its bus misses the launch bound
# and the spread.
set late   [lindex [get_pins u_link3/*u_eb0.u_wr_gray_sync.stage1_q*/D] 0]
set driver [get_pins -of_objects [get_nets -of_objects $late] -filter "direction == output"]
set_timing_derate -cell_delay -late 30 [get_cells -of_objects $driver]
puts "fault: [get_full_name $driver] ahead of [get_full_name $late] derated 30 times late"

# ---------------------------------------------------------------- untimed bit
# A false path onto one bit of u_link5's transmit read pointer
set untimed [lindex [get_pins u_link5/*u_tx_fifo.u_rd_gray_sync.stage1_q*/D] 0]
set_false_path -to $untimed
puts "fault: false path to [get_full_name $untimed]"

# ---------------------------------------------------------------- missing bus
# The first synchronizer stage of u_link7's transmit write pointer removed
set removed 0
foreach cell [get_cells u_link7/*u_tx_fifo.u_wr_gray_sync.stage1_q*] {
  delete_instance $cell
  incr removed
}
if {$removed == 0} {
  error "no first stage of u_link7's transmit write pointer"
}
puts "fault: $removed first-stage flops of u_link7's transmit write pointer removed"
