# ============================================================================
# checks.tcl : constraint, macro and supply checks on a stage database
# ============================================================================

source flow/common.tcl

set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb

set failures {}
set lines {}

# ---------------------------------------------------------------- constraints
# Every object that the constraints name must exist. The timer warns and
# goes on when one does not, so its messages are caught and counted.
utl::redirectStringBegin
read_constraints
set messages [utl::redirectStringEnd]
puts $messages

set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $messages]
lappend lines [format "%-28s %d" unmatched_constraints $unmatched]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

set_parasitics
estimate_parasitics -placement

# Every endpoint is timed and every input and output has a delay
check_setup -verbose > $build_dir/reports/check_setup.txt
set channel [open $build_dir/reports/check_setup.txt]
set setup_report [string trim [read $channel]]
close $channel
# An asynchronous reset input has no input delay by design: it is bounded by
# set_max_delay with a hold false path instead. Such a port is accepted only
# when a max_delay bound really reaches its first register.
set setup_issues 0
set listed ""
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)$} $line -> listed]} {
    if {![string match "*input ports missing set_input_delay*" $listed]} {
      incr setup_issues
      lappend failures "check_setup: $listed"
    }
  } elseif {[string match "*input ports missing set_input_delay*" $listed] && [regexp {^\s+(\S+)$} $line -> port]} {
    utl::redirectStringBegin
    report_checks -from [get_ports $port] -path_delay max -format end
    set bound [utl::redirectStringEnd]
    if {![string match "*_rst_n" $port] || ![string match "*max_delay*" $bound]} {
      incr setup_issues
      lappend failures "check_setup: input $port has neither an input delay nor a reset bound"
    }
  }
}
lappend lines [format "%-28s %d" check_setup_warnings $setup_issues]

# ---------------------------------------------------------------- macros
# Each macro is fixed inside the core, overlaps no other macro, and no row
# runs under it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

set macro_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr macro_faults
    puts "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr macro_faults
    puts "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
      incr macro_faults
      puts "macro [$macro getName] overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap [$row getBBox] $box]} {
      incr macro_faults
      puts "row [$row getName] runs under macro [$macro getName]"
    }
  }
}
lappend lines [format "%-28s %d" macros [llength $macros]]
lappend lines [format "%-28s %d" macro_faults $macro_faults]
if {$macro_faults > 0} {
  lappend failures "$macro_faults macro placement faults"
}

# ---------------------------------------------------------------- supplies
# Every supply pin is on its net, and each net is one connected grid
set open_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply_pins
    }
  }
}
lappend lines [format "%-28s %d" open_supply_pins $open_supply_pins]
if {$open_supply_pins > 0} {
  lappend failures "$open_supply_pins supply pins on no net"
}

# Before legalization no cell sits on a row, so only the grid itself is
# checked, with its pins and macros.
set grid_args {}
if {$stage eq "global_place"} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args -error_file $build_dir/reports/checks_grid_$net.rpt} message]} {
    lappend lines [format "%-28s %s" grid_$net failed]
    lappend failures "grid $net: $message"
  } else {
    lappend lines [format "%-28s %s" grid_$net connected]
  }
}

# ---------------------------------------------------------------- timing
lappend lines [format "%-28s %.1f" setup_wns_ps [worst_slack -max]]
lappend lines [format "%-28s %.1f" setup_tns_ps [total_negative_slack -max]]

foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "CHECKS FAIL" : "CHECKS PASS"}]
set channel [open $build_dir/reports/checks.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures] > 0} {
  error "[llength $failures] flow checks failed: [join $failures {; }]"
}
