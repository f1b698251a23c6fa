# ============================================================================
# link_pdn.tcl : power grid of the partition, M1 to M5
# ============================================================================

source flow/common.tcl
read_db $build_dir/floorplan.odb

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M4 runs parallel to the M2 rails, so an M4 strap over the rows would cut
# their stacked vias to M5. M4 therefore carries only the ring, which ties
# the ends of the M5 straps. The M5 straps are the supply pins that the top
# joins from M6.
define_pdn_grid -name core -pins M5
add_pdn_ring   -grid core -layers {M4 M5} -widths {0.120 0.120} -spacings {0.072 0.072} -core_offset {0.084 0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# ---------------------------------------------------------------- SRAMs
# The core's M5 straps run on over each SRAM and land on its M4 rails.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- check
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_stage pdn
