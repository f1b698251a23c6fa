# ============================================================================
# tne_link.tcl : settings of the link partition
# ============================================================================

# ---------------------------------------------------------------- threads
# Eight threads take the partition to GDS within a working session and
# leave cores for the top beside it.
set threads 8

# ---------------------------------------------------------------- synthesis
set hardened_blocks {}
set abc_delay_ps    850
set slvt_limit_pct  32.0

# ---------------------------------------------------------------- blocks
set block_lefs           {}
set block_libs(slow)     {}
set block_libs(fast)     {}
set block_libs(typical)  {}

# ---------------------------------------------------------------- floorplan
set core_margin_x        1.080
set core_margin_y        1.080
set target_utilization   0.54

# The outline that this derivation gave at the RTL freeze, in um. Later
# netlists are placed in it, and the derivation is only reported.
set frozen_die           {103.248 143.100}
set macro_step           2.160

set north_band          10.800
set macro_halo           2.160
set outbound_overlap     8.640
set pin_edge_strip       4.320
set pin_edge_density    50

set replay_ram_pattern  *replay_ram*
set rq_ram_pattern      *rq_ram*

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set max_routing_layer    M5
set clock_routing_layers M4-M5
set pin_hor_layer        M4
set pin_ver_layer        M5

# ---------------------------------------------------------------- scan
# Chains per clock domain, in scan_in and scan_out index order
set scan_domains {
  phy_rx0_clk 2
  phy_rx1_clk 2
  phy_tx_clk  1
  core_clk    7
}
set scan_port_offset 0
set scan_out_buffer  BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- placement
set picture_width     1200
set placement_density 0.64
set setup_margin      40

# Routed wires came out longer than placement's estimate. Signoff read up
# to 0.36 ns against the 0.32 ns limit with repair aimed a fifth below it
# (run 10), and 0.34 ns on a 53 um SRAM input wire and a 58 um hop to a
# scan output (run 28), so repair aims 35% below the limit.
set slew_margin       35

# Repair on the global route's estimate aims a tenth below the limit.
set route_slew_margin 10

# Two mux selects of the replay unit each left placement on one buffer
# with over 100 loads, whose routed slews missed the limit (run 13), so
# repair also bounds fanout.
set max_fanout        64

# ---------------------------------------------------------------- clock tree
# The partition's share of the core tree is 250 ps at SS, and its LVT tree
# took 308 ps (run 24), so the tree is built of SLVT buffers.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# A 12 ps margin took 6,064 hold buffers where 5 ps had left three scan
# hops at -5.8 ps (runs 28 and 29), and the routes around them came out
# long enough for -226.6 ps of setup (run 29)
set hold_margin       5

# Four levels above their flops put the SRAM clock pins 150 ps ahead of the
# latest flop (run 24), outside the 100 ps skew window. Two levels and a
# buffer of their own put them some 10 ps ahead, where one level without
# the buffer had been 35 ps ahead and had left 95 ps of hold at their
# inputs (run 30).
set sram_clock_levels 2

# Small clusters and short buffer spans keep every branch's delay in its
# cells, so that gated and free branches track from SS to FF.
# The 30 clock gates hang on a tree of their own with three buffer levels
# above them, and the register tree is delayed to meet it (run 30), so the
# gates are clustered eight to a leaf to save one level.
set clock_tree_options {-sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 16 -distance_between_buffers 40 -macro_clustering_size 8 -macro_clustering_max_diameter 60}

# ---------------------------------------------------------------- views
# The top takes the routed partition.
set view_stage final
