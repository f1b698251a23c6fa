# ============================================================================
# tne_top.crossings.sdc : top-level clock crossings and reset inputs
# ============================================================================

# ---------------------------------------------------------------- APB crossing
# The APB request and acknowledge cross through tne_sync, and the address,
# write data and read data are held while they do. The core and APB clocks
# are asynchronous, so every path between them is bounded from launch and
# has no hold check.
set_max_delay 600 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ---------------------------------------------------------------- resets
# The reset inputs are asynchronous and reach only reset synchronizers,
# the top's own and those inside each partition. Each is bounded at 600 ps
# from its pin to the synchronizer's flip-flops.
set reset_inputs [get_ports {core_rst_n apb_rst_n phy*_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Each partition takes 200 ps of the 600 ps behind its own pin, so where the
# partitions are abstracts their pins are bounded at 400 ps. In a netlist
# that holds the partitions' own logic those pins are hierarchical, and the
# 600 ps bound above reaches the synchronizers inside.
if {![get_property [lindex [get_cells u_link*] 0] is_hierarchical]} {
  set_max_delay 400 -ignore_clock_latency -from $reset_inputs -to [get_pins {u_link*/core_rst_n u_link*/phy_*_rst_n}]
}
