# ============================================================================
# tne_link.environment.sdc : partition derates, drivers and loads
# ============================================================================

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# At the top a BUFx16f trunk leaf drives the core clock pin alone. The
# specification's drivers are mid-size cells, so the pin takes the
# strongest of them, a BUFx8: slower than the real leaf, so the tree's
# insertion here bounds the one at the top from above. With the BUFx4 of
# the other inputs the tree's latest sink read 256.0 ps on run 33, and
# 240.1 ps with a BUFx8 on the same database.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]

# ---------------------------------------------------------------- loads
# Core-side outputs may drive a tap's wire before the top buffers it
set_load 10 [get_ports -filter "direction == output" {ob_* ib_* sts_*}]
set_load 5  [get_ports {phy_tx0_data phy_tx1_data scan_out}]
