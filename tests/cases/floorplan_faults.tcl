# ============================================================================
# floorplan_faults.tcl : faults that check_floorplan must report
# ============================================================================

# ---------------------------------------------------------------- settings
set target_utilization 0.60
set max_routing_layer  M6

# ---------------------------------------------------------------- SRAMs
# The replay buffer turned so that its pins face the east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *replay_ram* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    set replay_ram $inst
  }
}

# A row laid against the replay buffer's south edge
set site     [[lindex [$block getRows] 0] getSite]
set sram_box [$replay_ram getBBox]
odb::dbRow_create $block fault_row $site [$sram_box xMin] [expr {[$sram_box yMin] - [$site getHeight]}] R0 HORIZONTAL 20 [$site getWidth]

# ---------------------------------------------------------------- pins
# A lane transmit pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {phy_tx0_data[0]} -layer M5 -pin_size {0.024 0.240} -force_to_die_boundary \
  -location [list [expr {[ord::dbu_to_microns [$die xMax]] / 3}] [ord::dbu_to_microns [$die yMax]]]

# ---------------------------------------------------------------- scan chains
# Chains 0 and 5 swapped at their inputs, so lane 0's chain starts in the core
set in0  [$block findBTerm {scan_in[0]}]
set in5  [$block findBTerm {scan_in[5]}]
set net0 [$in0 getNet]
set net5 [$in5 getNet]
$in0 disconnect
$in5 disconnect
$in0 connect $net5
$in5 connect $net0
