# ============================================================================
# flat_timing_bad.sdc : constraints that flat_timing must reject
# ============================================================================

# A port that the top does not have
set_false_path -from [get_ports phy8_rx0_data]

# Every core path held to 100 ps at most and 2 ns at least, which none meets
set_max_delay 100  -from [get_clocks core_clk] -to [get_clocks core_clk]
set_min_delay 2000 -from [get_clocks core_clk] -to [get_clocks core_clk]

# A PHY reset input left unbounded, as a crossings file that bounds only
# the top's own two reset inputs would leave it
set_false_path -from [get_ports phy5_rx1_rst_n]
