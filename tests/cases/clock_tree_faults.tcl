# ============================================================================
# clock_tree_faults.tcl : late clock pins that clock_trees must report
# ============================================================================

# One flop on the core clock and one on lane 0's receive clock each get a
# chain of ten buffers in front of their clock pin, which adds about 200 ps
# of insertion and skew at SS.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stages 10

# The clock port behind a net, through buffers and clock gates
proc port_behind {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

foreach clock {core_clk phy_rx0_clk} {
  set victim ""
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$inst findITerm SI] ne "NULL" && [$pin getNet] ne "NULL" && [port_behind [$pin getNet]] eq $clock} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    error "no scan flop on $clock"
  }

  set pin [$victim findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  lassign [$victim getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $buffer "fault_${clock}_buffer_$stage"]
    set next [odb::dbNet_create $block "fault_${clock}_net_$stage"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $next
  }
  $pin connect $net
  puts "fault: $stages buffers ahead of [$victim getName]/CLK on $clock"
}
