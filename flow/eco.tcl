# ============================================================================
# eco.tcl : threshold-voltage ECO on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/route.odb
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# From a session of their own: extraction here would drop the router's
# patches from the database that this stage writes.
read_spef $build_dir/route.spef

set report $build_dir/reports/eco_timing.txt
set channel [open $report w]
puts $channel "before"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# ---------------------------------------------------------------- swaps
# The three flavours of a cell share one layout apart from the implant
# layer, so a swap needs no new wiring. A full detailed route of the
# partition takes hours, and the router redoes every net even when only a
# few have lost their wires.
set block [ord::get_db_block]
set eco_setup_margin 5
set eco_hold_margin  $hold_margin
set faster {R L L SL}
set slower {SL L L R}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc swap_flavour {inst order} {
  upvar #0 $order next
  set master [[$inst getMaster] getName]
  set tag [flavour $master]
  if {![dict exists $next $tag]} {
    return 0
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[dict get $next $tag]" name
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [sta::find_liberty_cell $name] eq "NULL"} {
    return 0
  }
  $inst swapMaster $other
  return 1
}

proc swap_back {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Names with brackets are escaped in the database, so cells are found
# through the timer's own objects.
proc setup_ok {cell} {
  global eco_setup_margin
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $eco_setup_margin} {
      return 0
    }
  }
  return 1
}

proc hold_ok {cell} {
  global eco_hold_margin
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $eco_hold_margin} {
      return 0
    }
  }
  return 1
}

# Drivers of slow edges first, then the cells of every failing setup path,
# slowest cell first, one cell a path in each pass.
set slew_limit [expr {0.9 * 320}]
set slew_swaps 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} continue
    set master [[$inst getMaster] getName]
    if {[swap_flavour $inst faster]} {
      if {[hold_ok $cell]} {
        incr slew_swaps
      } else {
        swap_back $inst $master
      }
    }
  }
}

set setup_swaps 0
set tried [dict create]
for {set pass 0} {$pass < 40} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
              -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  # Path objects die with the first swap, so the candidates are read first
  set candidates {}
  foreach end $ends {
    set best ""
    set best_delay 0
    set previous 0
    set start [get_full_name [get_property $end startpoint]]
    set in_data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_full_name $pin] eq $start} {
        set in_data 1
      }
      if {$in_data && [get_property $pin direction] eq "output"} {
        # An output port ends the path and has no cell (run 29)
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set delay [expr {$arrival - $previous}]
        if {![dict exists $tried [get_full_name $cell]] && $delay > $best_delay} {
          set best $cell
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      lappend candidates $best
    }
  }

  set changed 0
  foreach cell $candidates {
    if {[dict exists $tried [get_full_name $cell]]} continue
    dict set tried [get_full_name $cell] 1
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} continue
    set master [[$inst getMaster] getName]
    if {[swap_flavour $inst faster]} {
      if {[hold_ok $cell]} {
        incr setup_swaps
        incr changed
      } else {
        swap_back $inst $master
      }
    }
  }
  if {[llength $candidates] == 0} break
}

# Hold misses left by the tree's repair take a slower flavour on their
# launching flop or data path, wherever setup keeps its margin. The pass
# aims at the hold margin, since signoff's extraction read 1.2 ps less
# than this stage's parasitics on a scan hop (run 33: +0.9 ps here,
# -0.27 ps at FF in signoff).
set hold_swaps 0
set tried [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
              -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} break
  set candidates {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set in_data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set in_data 1
      }
      if {$in_data && [get_property $pin direction] eq "output"} {
        # An output port ends the path and has no cell (run 29)
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        if {![dict exists $tried [get_full_name $cell]]} {
          lappend candidates $cell
          break
        }
      }
    }
  }
  foreach cell $candidates {
    if {[dict exists $tried [get_full_name $cell]]} continue
    dict set tried [get_full_name $cell] 1
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} continue
    set master [[$inst getMaster] getName]
    if {[swap_flavour $inst slower]} {
      if {[setup_ok $cell]} {
        incr hold_swaps
      } else {
        swap_back $inst $master
      }
    }
  }
  if {[llength $candidates] == 0} break
}
# A scan hop between two leaves can stay under the margin once its
# launching flop has its slowest flavour (run 33: -0.19 ps at FF in
# signoff, 37 ps of skew between neighbouring flops of one FIFO entry).
# The launching leaf's buffer then takes a slower flavour, if no input of
# a flop on that leaf falls below the repaired hop or the hold margin and
# every output keeps the setup margin.
# The repaired hop's own launching clock pin carries the hop's slack, read
# through another path search that rounds differently: run 37 rejected a
# swap from +1.4 to +3.0 ps on a difference of 6e-6 ps, so the floor has a
# tolerance of 0.01 ps.
proc leaf_ok {net floor} {
  global eco_setup_margin
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && $slack < $floor - 0.01} {
        return 0
      }
    }
    if {![setup_ok $cell]} {
      return 0
    }
  }
  return 1
}

# Path ends go stale once a master changes, so the hops are read first.
proc hold_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1] 0]
  return [get_property $path slack]
}

set hops {}
foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
               -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set launch [get_cells -of_objects [get_property $end startpoint]]
  lappend hops [list [get_full_name $launch] [get_full_name [get_property $end endpoint]]]
}

set leaf_swaps 0
foreach hop $hops {
  lassign $hop launch endpoint
  set clock_pin [get_pins -quiet $launch/CLK]
  if {$clock_pin eq ""} continue
  set leaf_net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $leaf_net -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {[dict exists $tried [get_full_name $cell]]} continue
  dict set tried [get_full_name $cell] 1
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set before [hold_slack [get_pins $endpoint]]
  set master [[$inst getMaster] getName]
  if {![swap_flavour $inst slower]} continue
  set after [hold_slack [get_pins $endpoint]]
  if {$after > $before && [leaf_ok $leaf_net [expr {min($after, $eco_hold_margin)}]]} {
    incr leaf_swaps
  } else {
    swap_back $inst $master
  }
}
puts "ECO: $slew_swaps swaps for slew, $setup_swaps for setup, $hold_swaps for hold, $leaf_swaps clock leaves for hold"

# ---------------------------------------------------------------- reports
# After swaps by odb, report_worst_slack kept a stale figure (-934.6 ps
# where a new session read +7.0), so the figures come from a path search.
proc worst_slack {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set channel [open $report a]
puts $channel "after ($slew_swaps swaps for slew, $setup_swaps for setup, $hold_swaps for hold, $leaf_swaps clock leaves for hold)"
puts $channel [format "worst slack max %.1f" [worst_slack max]]
puts $channel [format "worst slack min %.1f" [worst_slack min]]
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_check_types -max_slew -violators -format end >> $report

set slvt_percent [report_vt_mix $build_dir/reports/eco_cells.txt]
if {$slvt_percent > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f $slvt_percent]% of all, above $slvt_limit_pct%"
}

save_stage eco
