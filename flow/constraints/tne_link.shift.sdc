# ============================================================================
# tne_link.shift.sdc : link partition constraints, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# The tester runs every clock at 100 MHz while the chains shift
create_clock -name core_clk    -period 10000.0 [get_ports core_clk]
create_clock -name phy_rx0_clk -period 10000.0 [get_ports phy_rx0_clk]
create_clock -name phy_rx1_clk -period 10000.0 [get_ports phy_rx1_clk]
create_clock -name phy_tx_clk  -period 10000.0 [get_ports phy_tx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- mode
# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tne_link.environment.sdc]

# ---------------------------------------------------------------- ports
# The functional budgets stand as in the functional mode. The tester's
# 2.0 ns on each scan port grows by 2.0 ns for the top's wire from the
# west end, where the scan pins are.
set scan_budget 4000
source [file join [file dirname [info script]] tne_link.ports.sdc]

source [file join [file dirname [info script]] tne_link.crossings.sdc]
