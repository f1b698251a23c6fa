# ============================================================================
# tne_top.environment.sdc : top-level derates, drivers and loads
# ============================================================================

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The credit SRAM has a typical view only, so it takes 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

# ---------------------------------------------------------------- drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------- loads
set_load 10 [get_ports -filter "direction == output" {s_axi_* m_axi_* dma_tx_space}]
set_load 5  [get_ports -filter "direction == output" {apb_* phy*_tx*_data scan_out}]
