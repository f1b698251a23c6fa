# ============================================================================
# flat_timing_inputs.tcl : netlist and parasitics of one level's database
# ============================================================================

set database $::env(FLAT_DB)
set out_dir  $::env(FLAT_OUT)

read_db $database
set level [[ord::get_db_block] getName]
set ::env(DESIGN) $level
source flow/settings.tcl
foreach lib [concat $cell_libs(slow) $sram_libs $block_libs(slow)] {
  read_liberty $lib
}

if {[info exists ::env(FLAT_FAULTS)] && $::env(FLAT_FAULTS) ne ""} {
  source $::env(FLAT_FAULTS)
}

# ---------------------------------------------------------------- parasitics
# A routed database is extracted, a placed one estimated with the flow's
# own wire values, clock wires on M5.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  puts "basis: $level parasitics extracted from the routing of $database"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
  puts "basis: $level parasitics estimated from the placement of $database"
}

# ---------------------------------------------------------------- netlist
# Taps, fillers and decaps have no timing view.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out_dir/$level.v
puts "netlist: $out_dir/$level.v"
