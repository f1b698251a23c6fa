# ============================================================================
# tne_link.ports.sdc : partition port budgets
# ============================================================================

# ---------------------------------------------------------------- core ports
# Every ob_, ib_, cfg_ and sts_ port is registered inside the partition.
# The top gets 600 ps of each cycle for its tap register and wire, which
# leaves 370 ps inside after uncertainty.
set core_inputs  [get_ports -filter "direction == input"  {ob_* ib_* cfg_*}]
set core_outputs [get_ports -filter "direction == output" {ob_* ib_* sts_*}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set_input_delay  {*}$core_reference -max 600 $core_inputs
set_input_delay  {*}$core_reference -min 0   $core_inputs
set_output_delay {*}$core_reference -max 600 $core_outputs
set_output_delay {*}$core_reference -min 0   $core_outputs

# ---------------------------------------------------------------- PHY ports
# Timed at the pins against each lane's own clock. The top's 400 ps budget
# grows by 40 ps for its port buffer and wire on the data, and by 40 ps for
# the same on the clock, which may arrive late.
set_input_delay  -clock phy_rx0_clk -max 440 [get_ports phy_rx0_data]
set_input_delay  -clock phy_rx0_clk -min -40 [get_ports phy_rx0_data]
set_input_delay  -clock phy_rx1_clk -max 440 [get_ports phy_rx1_data]
set_input_delay  -clock phy_rx1_clk -min -40 [get_ports phy_rx1_data]

set_output_delay -clock phy_tx_clk  -max 480 [get_ports {phy_tx0_data phy_tx1_data}]
set_output_delay -clock phy_tx_clk  -min 0   [get_ports {phy_tx0_data phy_tx1_data}]

# ---------------------------------------------------------------- scan ports
# Each chain holds one clock domain, as the interface assigns them. The
# mode sets scan_budget.
foreach {first last clock} {
  0   1   phy_rx0_clk
  2   3   phy_rx1_clk
  4   4   phy_tx_clk
  5   11  core_clk
} {
  set scan_reference [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay  {*}$scan_reference -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$scan_reference -min 0            [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$scan_reference -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$scan_reference -min 0            [get_ports "scan_out\[$chain\]"]
  }
}
