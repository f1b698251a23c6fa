# ============================================================================
# tne_top.ports.sdc : top-level port budgets
# ============================================================================

# ---------------------------------------------------------------- AXI and DMA ports
# The fabric balances its own clock against the mean arrival at the port
# registers, which sit on one branch of the core tree.
set fabric_inputs  [get_ports -filter "direction == input"  {s_axi_* m_axi_*}]
set fabric_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_* dma_tx_space}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -max 500 $fabric_inputs
set_input_delay  {*}$core_reference -min 0   $fabric_inputs
set_output_delay {*}$core_reference -max 500 $fabric_outputs
set_output_delay {*}$core_reference -min 0   $fabric_outputs

# ---------------------------------------------------------------- APB ports
set apb_inputs  [get_ports -filter "direction == input"  {apb_p*}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* apb_irq}]

set apb_reference [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_reference -max 2000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# ---------------------------------------------------------------- PHY ports
# Timed at the pins against each lane's own clock
for {set link 0} {$link < 8} {incr link} {
  foreach lane {0 1} {
    set_input_delay -clock phy${link}_rx${lane}_clk -max 400 [get_ports phy${link}_rx${lane}_data]
    set_input_delay -clock phy${link}_rx${lane}_clk -min 0   [get_ports phy${link}_rx${lane}_data]
  }
  set_output_delay -clock phy${link}_tx_clk -max 400 [get_ports "phy${link}_tx0_data phy${link}_tx1_data"]
  set_output_delay -clock phy${link}_tx_clk -min 0   [get_ports "phy${link}_tx0_data phy${link}_tx1_data"]
}

# ---------------------------------------------------------------- scan ports
# Each chain holds one clock domain, as the interface assigns them, and the
# tester gets 2.0 ns each way.
set chain_clocks {96 96 apb_clk 97 105 core_clk}
for {set link 0} {$link < 8} {incr link} {
  set base [expr {12 * $link}]
  lappend chain_clocks [expr {$base + 0}] [expr {$base + 1}]  phy${link}_rx0_clk
  lappend chain_clocks [expr {$base + 2}] [expr {$base + 3}]  phy${link}_rx1_clk
  lappend chain_clocks [expr {$base + 4}] [expr {$base + 4}]  phy${link}_tx_clk
  lappend chain_clocks [expr {$base + 5}] [expr {$base + 11}] core_clk
}

# Each clock's reference is found once, since every search walks all the
# registers of a flat netlist.
set scan_references [dict create core_clk $core_reference apb_clk $apb_reference]
foreach {first last clock} $chain_clocks {
  if {![dict exists $scan_references $clock]} {
    dict set scan_references $clock [at_mean_arrival $clock]
  }
  set scan_reference [dict get $scan_references $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay  {*}$scan_reference -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_reference -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_reference -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_reference -min 0    [get_ports "scan_out\[$chain\]"]
  }
}
