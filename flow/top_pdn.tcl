# ============================================================================
# top_pdn.tcl : power grid of the top, M6 and M7 over the partitions
# ============================================================================

source flow/common.tcl
read_db $build_dir/floorplan.odb

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# The strip's rails reach M6 through M5 straps. M6 and M7 span the whole
# outline, and the chip grid feeds the M7 straps. The V6 cuts are spread
# to the deck's spacing. M7 straps every 10.8 um left 2.4% of drop in the
# hub (run 27, bumps over the strip), so they stand every 5.4 um.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch  5.400 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- macros
# Each partition offers its M5 straps as supply pins, which the top's M6
# straps cross. The strip's M5 straps run on over the credit SRAM and land
# on its M4 rails.
define_pdn_grid -name partition -macro -cells tne_link -halo [lrepeat 4 0.0]
add_pdn_connect -grid partition -layers {M5 M6}

define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- check
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

save_stage pdn
