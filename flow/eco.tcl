# ============================================================================
# eco.tcl : threshold-voltage ECO on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $build_dir/route.odb
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef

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

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc swap_faster {inst} {
  global faster
  set master [[$inst getMaster] getName]
  set tag [flavour $master]
  if {![dict exists $faster $tag]} {
    return 0
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[dict get $faster $tag]" name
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

proc hold_ok {inst} {
  global eco_hold_margin
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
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
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} continue
    set master [[$inst getMaster] getName]
    if {[swap_faster $inst]} {
      if {[hold_ok $inst]} {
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
        set name [get_full_name [get_cells -of_objects $pin]]
        set delay [expr {$arrival - $previous}]
        if {![dict exists $tried $name] && $delay > $best_delay} {
          set best $name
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
  foreach best [lsort -unique $candidates] {
    dict set tried $best 1
    set inst [$block findInst $best]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} continue
    set master [[$inst getMaster] getName]
    if {[swap_faster $inst]} {
      if {[hold_ok $inst]} {
        incr setup_swaps
        incr changed
      } else {
        swap_back $inst $master
      }
    }
  }
  if {[llength $candidates] == 0} break
}
puts "ECO: $slew_swaps swaps for slew, $setup_swaps for setup"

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
puts $channel "after ($slew_swaps swaps for slew, $setup_swaps for setup)"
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
