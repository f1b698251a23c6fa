# ============================================================================
# tne_top.tcl : settings of the top level
# ============================================================================

# ---------------------------------------------------------------- threads
# The top's detailed route ran over four hours on eight threads (run 20),
# longer than a working session allows, so the top takes fourteen.
set threads 14

# ---------------------------------------------------------------- synthesis
set hardened_blocks {tne_link}
set abc_delay_ps    850
set slvt_limit_pct  32.0

# ---------------------------------------------------------------- blocks
# The partition's views, written by its own flow
set block_lefs           [list build/tne_link/tne_link.lef]
set block_libs(slow)     [list build/tne_link/tne_link_slow.lib]
set block_libs(fast)     [list build/tne_link/tne_link_fast.lib]
set block_libs(typical)  [list build/tne_link/tne_link_typical.lib]

# ---------------------------------------------------------------- floorplan
set core_margin_x      $row_margin
set core_margin_y      $row_margin
set credit_ram_pattern *credit_ram*
set macro_halo         1.080
set macro_step         2.160
# Cells beside the credit SRAM's pin edge are held to half density over the
# same strip as at the partition's SRAMs
set pin_edge_strip     4.320
set pin_edge_density   50

# The partition is hardened, so the top alone widens its channels to the
# specification's limit, on the 0.432 um grid. The strip is set by the
# hub's horizontal wiring: at 35.1 um, global routing levelled off at some
# 2,200 overflowed edges over the hub. The outline stays at 5:1 through
# its end margins.
set top_channel        11.664
set strip_height       48.600

# The PHY ports' buffers sit in a band of rows under the partitions, since
# the channels hold no rows and a buffer in the strip added 230 ps of wire
# to every PHY data path.
set phy_band           5.400

# ---------------------------------------------------------------- routing
set min_routing_layer    M2
set max_routing_layer    M7
# The global router holds every clock net that drives no register on
# these layers, so the trunk's runs along the strip lie on M6 alone. With
# M6-M7 the strip trees' upper nets had only M7 for their vertical runs,
# and three rounds of global routing on run 34's tree left 3,191
# overflows, 1,815 of them on M7 (M5-M7: 1,650, with 3 on M7).
set clock_routing_layers M5-M7
set pin_hor_layer        M4
set pin_ver_layer        M5

# ---------------------------------------------------------------- scan
# The top's own chains follow the partitions' 96 on the scan ports
set scan_domains {
  apb_clk  1
  core_clk 9
}
set scan_port_offset 96
set scan_out_buffer  BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------- placement
# Wide enough that the strip's cells show
set picture_width     4000

# At 0.50 global routing left 3,770 overflows on 1,028 gcells of the hub,
# most of them between 550 and 600 um (run 28 trial). At 0.40 the hub
# still filled the strip's height there, with 3,588 overflows on 1,238
# gcells (run 31), so the density stays where the earlier runs routed.
set placement_density 0.50
set setup_margin      20
set slew_margin       20

# The head-data selects of the inbound controller reach 512 loads spread
# along the strip, and repair buffered them as chains of 60 BUFx12f with
# one load each (run 25: -968.3 ps at placement), so fanout is bounded
# first and repair then buffers a tree.
set max_fanout        64

# Global placement is timing-driven only. With routability on, the loop
# never reached its target, the inflated cells could not spread, overflow
# stalled at 0.11 and the placer diverged (run 25, also with the timing
# repair's buffers dropped and inflation capped at 1.5). Without it the
# placement converged in 404 iterations and its global route had no
# overflow at 11% usage. The timing-driven repair only weights the nets,
# since placement repairs on legal cells.
set global_place_args {-keep_resize_below_overflow 0.0}

# ---------------------------------------------------------------- clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin       5
set sram_clock_levels 4
# Only the trunk carries a non-default rule. The strip trees' nets are
# short, and doubling the spacing of some 530 of them took tracks from the
# strip's crowded horizontal layers.
set clock_tree_options {-sink_clustering_enable -apply_ndr none}

# Registers of one clock gate further apart than this get a gate copy of
# their own, in um
set gate_reach        30.0

# The core trunk's buffers, the longest span between them and the largest
# offset of a core_clk pin from the row's pitch, in um
set trunk_buffer      BUFx16f_ASAP7_75t_L
set trunk_span        120.0
set trunk_tolerance   1.0

# The partition registers' mean core_clk arrival after their pin, late at
# SS on the view's basis, which the strip trees are balanced to in steps of
# one delay buffer (run 33: 206.9 ps over 6,441 clock pins, view 149.0 to
# 212.5 ps)
set partition_clock_latency 207
set clock_delay_buffer      BUFx2_ASAP7_75t_L
set balance_tolerance       8
set balance_limit           24
