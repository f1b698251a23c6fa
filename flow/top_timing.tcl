# ============================================================================
# top_timing.tcl : how the top's stages read their constraints after the tree
# ============================================================================
# Sourced by the top's clock tree, global route and detailed route stages.

# ---------------------------------------------------------------- port reference
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose at the moment they are read. Read right
# after the database, before any wire was estimated, they chose
# u_ibc.u_west.g_buffer[0].g_row[0].store_q[102]_reg, which on the wires
# of run 42's tree was the earliest of the core tree's 17,321 registers
# (485.7 ps at SS against a mean of 513.3 ps, 310.4 against 327.9 at FF).
# Hold repair then gave every AXI input about seven buffers, 1,613 hold
# buffers stood between 555 and 605 um under the AXI pins, and 1,049 of
# the routed top's 1,493 router markers lay there. The constraints are
# therefore read once the placement's wires are estimated.
proc open_stage_on_wires {odb} {
  set ::clock_tree_built 1
  read_libraries
  read_db $odb
  set_parasitics
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  bound_partition_resets
}

# ---------------------------------------------------------------- reset pins
# The constraints bound the reset inputs at 400 ps to the partitions' pins.
# The partition's timing view checks those pins against core_clk with a
# setup time of -165.7 ps at SS (its clock latency less its reset path),
# so that bound let the pins arrive at 565.7 ps; run 42's core_rst_n
# reached link 0's pin at 519.3 ps and the synchronizer inside it at
# 604.3 ps in flat timing, over the specification's 600 ps. The flow holds
# the pins to 340 ps against the view, about 505 ps at SS, which leaves
# the 85 ps from pin to synchronizer 10 ps inside the 600 ps.
set reset_pin_bound 340

proc bound_partition_resets {} {
  global reset_pin_bound
  set pins [get_pins -quiet {u_link*/core_rst_n u_link*/phy_*_rst_n}]
  if {[llength $pins] != 32} {
    error "expected 32 partition reset pins, found [llength $pins]"
  }
  set_max_delay $reset_pin_bound -ignore_clock_latency \
    -from [get_ports {core_rst_n apb_rst_n phy*_rst_n}] -to $pins
}
