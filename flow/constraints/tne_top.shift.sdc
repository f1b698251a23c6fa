# ============================================================================
# tne_top.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# The tester runs every clock at 100 MHz while the chains shift
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name apb_clk  -period 10000.0 [get_ports apb_clk]

for {set link 0} {$link < 8} {incr link} {
  create_clock -name phy${link}_rx0_clk -period 10000.0 [get_ports phy${link}_rx0_clk]
  create_clock -name phy${link}_rx1_clk -period 10000.0 [get_ports phy${link}_rx1_clk]
  create_clock -name phy${link}_tx_clk  -period 10000.0 [get_ports phy${link}_tx_clk]
}

set_clock_uncertainty -setup 30  [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [all_clocks]

# ---------------------------------------------------------------- mode
# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tne_top.environment.sdc]

# ---------------------------------------------------------------- ports
# The budgets stand as in the functional mode, where only the scan ports
# go untimed
source [file join [file dirname [info script]] tne_top.ports.sdc]

source [file join [file dirname [info script]] tne_top.crossings.sdc]
