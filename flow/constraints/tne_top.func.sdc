# ============================================================================
# tne_top.func.sdc : top-level constraints, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# Times in ps, loads in fF. Every clock is asynchronous to the others, and
# the receive clocks are recovered from the lanes and run up to 200 ppm fast.
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name apb_clk  -period 5000.0 [get_ports apb_clk]

for {set link 0} {$link < 8} {incr link} {
  create_clock -name phy${link}_rx0_clk -period 999.8  [get_ports phy${link}_rx0_clk]
  create_clock -name phy${link}_rx1_clk -period 999.8  [get_ports phy${link}_rx1_clk]
  create_clock -name phy${link}_tx_clk  -period 1000.0 [get_ports phy${link}_tx_clk]
}

set_clock_uncertainty -setup 30  [all_clocks]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [all_clocks]

# ---------------------------------------------------------------- mode
# Functional mode: scan multiplexers pass functional data and every clock
# gate follows its own enable. The scan flops keep their scan input checks,
# so the flow still repairs hold on the shift paths.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tne_top.environment.sdc]

# ---------------------------------------------------------------- ports
source [file join [file dirname [info script]] tne_top.ports.sdc]

# ---------------------------------------------------------------- scan ports
# The chains only move data in the shift mode, which times these ports.
# Here scan_in reaches only deselected scan inputs and scan_out has no
# listener, and a budget at 1 GHz would cost buffers along the whole die.
# Hold from scan_in stays checked, since the shift mode's tester budget
# (0 ns at least) meets the same pins, and the flow repairs this mode only.
# Run 20 missed it by 104.2 ps at u_link0's scan_in pins in shift mode.
set_false_path -setup -from [get_ports scan_in]
set_false_path -to      [get_ports scan_out]

source [file join [file dirname [info script]] tne_top.crossings.sdc]
