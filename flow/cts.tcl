# ============================================================================
# cts.tcl : clock trees, then setup and hold repair on built clocks
# ============================================================================

source flow/common.tcl
open_stage $build_dir/place.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- SRAM clocks
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well before their flip-flops. Their clock pins leave the net
# now and join the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# ---------------------------------------------------------------- clock gates
# The register tree is delayed to meet the gated branches, so every gate's
# delay reaches all sinks. Synthesis maps the gates in RVT, and the tree
# takes them in SLVT.
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} $master {\1_ASAP7_75t_SL} fast_name]} {
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
    incr gate_count
  }
}
if {$gate_count == 0} {
  error "no clock gate found to take in SLVT"
}

# ---------------------------------------------------------------- trees
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}$clock_tree_options \
  -repair_clock_nets

# The net above a tree net, through one clock buffer, or the net itself at
# the top of the buffered part of the tree
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc buffered_root {net} {
  while {[set above [net_above $net]] ne $net} {
    set net $above
  }
  return $net
}

# Each SRAM clock pin joins the tree of its former net, near the nearest
# flip-flop on that same net (never one behind another clock gate), and
# sram_clock_levels buffers above that flip-flop's leaf. The SRAM then
# samples ahead of the flip-flops that feed it, which leaves its 50 ps of
# hold time to the flip-flops' clock-to-output and wire instead of to
# hold buffers crowded at its pin edge. Its read data has the whole cycle.
# Hung on the tree net itself, the wire to the SRAM's pin slowed every
# leaf of that net by up to 40 ps (run 30), so each SRAM has a buffer of
# its own beside the driver of the net that it joins.
set sram_index 0
foreach {inst old_net} $sram_clocks {
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [$iterm getInst]
    if {[$flop findITerm SI] eq "NULL" || [buffered_root [$iterm getNet]] ne $old_net} {
      continue
    }
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flip-flop shares the clock net [$old_net getName] of [$inst getName]"
  }
  set net [$best getNet]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set net [net_above $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver for the buffer of [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] "sram_clock_buffer_$sram_index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr sram_index
}

detailed_placement

# ---------------------------------------------------------------- repair
# The constraints are read again on the built trees, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
set report $build_dir/reports/cts_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

set slvt_percent [report_vt_mix $build_dir/reports/cts_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage cts
