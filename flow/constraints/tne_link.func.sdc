# ============================================================================
# tne_link.func.sdc : link partition constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# Times in ps, loads in fF. The receive clocks are recovered from the
# lanes and run up to 200 ppm fast.
create_clock -name core_clk    -period 1000.0 [get_ports core_clk]
create_clock -name phy_rx0_clk -period 999.8  [get_ports phy_rx0_clk]
create_clock -name phy_rx1_clk -period 999.8  [get_ports phy_rx1_clk]
create_clock -name phy_tx_clk  -period 1000.0 [get_ports phy_tx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- mode
# Functional mode: scan multiplexers pass functional data and every clock
# gate follows its own enable. The scan flops keep their scan input checks,
# so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tne_link.environment.sdc]

# ---------------------------------------------------------------- ports
# Scan ports take 600 ps of the cycle, like the core ports, so that the
# partition's timing views carry their arcs to the top.
set scan_budget 600
source [file join [file dirname [info script]] tne_link.ports.sdc]

source [file join [file dirname [info script]] tne_link.crossings.sdc]
