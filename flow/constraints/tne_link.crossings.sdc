# ============================================================================
# tne_link.crossings.sdc : partition clock crossings and reset inputs
# ============================================================================

# ---------------------------------------------------------------- lane buffers
# The clocks are asynchronous. Every path between a lane clock and the core
# clock is a Gray pointer into its first synchronizer stage, a buffer entry
# read once its pointer has crossed, or a level through tne_sync. Each is
# held to the Gray pointer bound of 600 ps from launch, and hold does not
# apply to an asynchronous capture.
set_max_delay 600 -ignore_clock_latency -from [get_clocks phy_rx0_clk] -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk]    -to [get_clocks phy_rx0_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks phy_rx1_clk] -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk]    -to [get_clocks phy_rx1_clk]
set_false_path -hold -from [get_clocks phy_rx0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]    -to [get_clocks phy_rx0_clk]
set_false_path -hold -from [get_clocks phy_rx1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]    -to [get_clocks phy_rx1_clk]

# ---------------------------------------------------------------- transmit FIFO
# Gray pointers, FIFO words and the reset level between the core and the
# transmit clock, bounded like the lane buffers
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks phy_tx_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks phy_tx_clk]
set_false_path -hold -from [get_clocks phy_tx_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- resets
# The reset inputs are asynchronous and reach only their tne_rst_sync.
# The partition takes 200 ps of the 600 ps bound, the top the rest.
set reset_inputs [get_ports {core_rst_n phy_rx0_rst_n phy_rx1_rst_n phy_tx_rst_n}]
set_max_delay 200 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
