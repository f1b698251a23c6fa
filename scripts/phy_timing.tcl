# ============================================================================
# phy_timing.tcl : routed top against the PHY views at one corner
# ============================================================================

set path_count 5

set ::env(DESIGN) tne_top
source flow/settings.tcl

set corner    $::env(PHY_CORNER)
set out_dir   $::env(PHY_OUT)
set views     $::env(PHY_VIEWS)
set top_v     $::env(PHY_TOP_V)
set top_spef  $::env(PHY_TOP_SPEF)
set link_v    $::env(PHY_LINK_V)
set link_spef $::env(PHY_LINK_SPEF)
set link_lib  $::env(PHY_LINK_LIB)

set failures 0
set checked  0
set started  [clock seconds]

proc result {item passed text} {
  incr ::checked
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc finish {} {
  puts "[expr {$::checked - $::failures}] passed, $::failures failed ([expr {[clock seconds] - $::started}] s)"
  exit [expr {$::failures ? 1 : 0}]
}

# Runs a script and returns the timer's warnings and errors that it printed
proc messages_of {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  puts -nonewline $text
  return [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
}

proc step {text} {
  puts [format "-- %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# ---------------------------------------------------------------- inputs
set late_view  $views/tne_phy_${corner}_max.lib
set early_view $views/tne_phy_${corner}_min.lib
# The partition comes as its netlist and parasitics, or as its timing view
set link_inputs [expr {$link_lib eq "" ? [list $link_v $link_spef] : [list $link_lib]}]
set missing {}
foreach file [list $top_v $top_spef {*}$link_inputs $late_view $early_view] {
  if {$file eq "" || ![file exists $file]} {
    lappend missing [expr {$file eq "" ? "(not given)" : $file}]
  }
}
result $corner/inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "[join $link_inputs {, }], the top's netlist and parasitics and both PHY views found"}]
if {[llength $missing]} {
  finish
}

# ---------------------------------------------------------------- libraries
# The kit's FF RVT file lacks a few arcs of its SS twin (1111), some cells
# carry arcs from outputs (1212), and the SRAM views serve every corner
# (1140), as in the flow. The PHY views time their data buses from their
# own clock outputs (1214).
suppress_msg 1111 1212 1140 1214
foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}
set view_messages [messages_of {
  read_liberty -max $late_view
  read_liberty -min $early_view
  if {$link_lib ne ""} {
    read_liberty $link_lib
  }
}]
set phy_cells [get_lib_cells -quiet */tne_phy]
result $corner/views [expr {[llength $view_messages] == 0 && [llength $phy_cells] == 2}] \
  "[llength $phy_cells] tne_phy cells, late and early, [llength $view_messages] messages [lrange $view_messages 0 1]"

# ---------------------------------------------------------------- netlists
# The top's netlist with a PHY on each link's ports, and the partition's
step "netlists"
set link_messages [messages_of {
  if {$link_lib eq ""} {
    read_verilog $link_v
  }
  read_verilog $top_v
  link_design tne_top_phy
}]
# Taps, fillers and decaps have no timing view, and a netlist that keeps
# them links them as empty boxes.
set link_messages [lsearch -all -inline -not -regexp $link_messages {module (TAPCELL|FILLER|DECAP)\S* not found}]
set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == tne_link" *] {get_full_name $cell}]]
set phys   [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == tne_phy" *] {get_full_name $cell}]]
set linked [expr {[llength $link_messages] == 0 && [llength $copies] == $row_links && [llength $phys] == $row_links}]
result $corner/netlists $linked \
  "[llength $phys] PHYs and [llength $copies] partition copies, $row_links each wanted, [llength $link_messages] link messages [lrange $link_messages 0 2]"
if {!$linked} {
  finish
}

# ---------------------------------------------------------------- parasitics
# The top's file, then the partition's once for every copy, unless the
# partition comes as its timing view. Each PHY pin
# stands where the top's pin was, with no wire of its own.
step "parasitics"
set spef_messages [messages_of {
  read_spef $top_spef
  if {$link_lib eq ""} {
    foreach copy $copies {
      read_spef -path $copy $link_spef
    }
  }
}]

# A driver whose net reaches nothing has no parasitics to annotate, such
# as an unread input or a dummy load of the clock tree.
proc floating {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1}]
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set floating 0
foreach {- name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  if {[floating $name]} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
result $corner/parasitics [expr {[llength $spef_messages] == 0 && [llength $unannotated] == 0}] \
  "[llength $unannotated] loaded drivers not fully annotated[expr {[llength $unannotated] ? " [lrange $unannotated 0 2]" : ""}], $floating drive nothing, [llength $spef_messages] messages [lrange $spef_messages 0 2]"

# ---------------------------------------------------------------- constraints
# Each PHY clock starts at its pin on the PHY, where the budget's window
# is measured, as the top's constraints measure it at the top's pin.
step "constraints"
set rx_period 999.8
set tx_period 1000.0
set sdc_messages [messages_of {
  for {set link 0} {$link < $row_links} {incr link} {
    foreach lane {0 1} {
      create_clock -name phy${link}_rx${lane}_clk -period $rx_period [get_pins u_phy$link/rx${lane}_clk]
    }
    create_clock -name phy${link}_tx_clk -period $tx_period [get_pins u_phy$link/tx_clk]
  }
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold  10 [all_clocks]
  set_propagated_clock [all_clocks]

  # Functional mode
  set_case_analysis 0 [get_ports scan_en]

  # Variation as at each level. The views' windows are the budget
  # itself, so they take no derate.
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */tne_phy]
  set_timing_derate -cell_delay -late  1.0 [get_lib_cells */tne_phy]
}]
result $corner/constraints [expr {[llength $sdc_messages] == 0 && [llength [all_clocks]] == 3 * $row_links}] \
  "[llength [all_clocks]] PHY clocks, [llength $sdc_messages] warnings or errors [lrange $sdc_messages 0 1]"

# ---------------------------------------------------------------- interfaces
# Worst slack over the data bits of each lane's receive port and each
# link's transmit port. A bit with no timed path fails.
step "slack"
proc worst {pins property} {
  set slack INF
  set untimed 0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "INF" || ![string is double -strict $value] || abs($value) > 1e20} {
      incr untimed
    } elseif {$slack eq "INF" || $value < $slack} {
      set slack $value
    }
  }
  return [list $slack $untimed]
}

proc figure {slack} {
  return [expr {$slack eq "INF" ? "none" : [format "%+.1f ps" $slack]}]
}

set worst_of [dict create]
for {set link 0} {$link < $row_links} {incr link} {
  set interfaces [list phy${link}_rx0 32 [get_pins -quiet u_phy$link/rx0_data*] \
                       phy${link}_rx1 32 [get_pins -quiet u_phy$link/rx1_data*] \
                       phy${link}_tx  64 [get_pins -quiet "u_phy$link/tx0_data* u_phy$link/tx1_data*"]]
  foreach {interface bits pins} $interfaces {
    set side [expr {[string match *_tx $interface] ? "transmit" : "receive"}]
    lassign [worst $pins slack_max] setup setup_untimed
    lassign [worst $pins slack_min] hold hold_untimed
    set untimed [expr {max($setup_untimed, $hold_untimed)}]
    set passed [expr {[llength $pins] == $bits && $untimed == 0 && $setup ne "INF" && $hold ne "INF" && $setup >= 0 && $hold >= 0}]
    result $corner/$interface $passed \
      "setup [figure $setup], hold [figure $hold], [llength $pins] of $bits bits[expr {$untimed ? ", $untimed untimed" : ""}]"
    foreach check {setup hold} {
      set value [set $check]
      if {$value ne "INF" && (![dict exists $worst_of $side/$check] || $value < [lindex [dict get $worst_of $side/$check] 0])} {
        dict set worst_of $side/$check [list $value $interface]
      }
    }
  }
}
foreach side {receive transmit} {
  set text {}
  foreach check {setup hold} {
    if {[dict exists $worst_of $side/$check]} {
      lassign [dict get $worst_of $side/$check] value interface
      lappend text "$check [figure $value] ($interface)"
    } else {
      lappend text "$check none"
    }
  }
  puts [format "NOTE %-24s worst %s" $corner/$side [join $text {, }]]
}

# ---------------------------------------------------------------- report
set report $out_dir/phy_timing_$corner.txt
set channel [open $report w]
puts $channel "PHY interface timing of the routed tne_top at the $corner corner"
close $channel
set receive_pins  [get_pins u_phy*/rx*_data*]
set transmit_pins [get_pins u_phy*/tx*_data*]
sta::redirect_file_append_begin $report
foreach delay {max min} {
  report_checks -path_delay $delay -through $receive_pins -group_path_count $path_count -format end -digits 1
  report_checks -path_delay $delay -to $transmit_pins -group_path_count $path_count -format end -digits 1
}
foreach delay {max min} {
  report_checks -path_delay $delay -through $receive_pins -format full_clock_expanded -fields {slew cap} -digits 1
  report_checks -path_delay $delay -to $transmit_pins -format full_clock_expanded -fields {slew cap} -digits 1
}
sta::redirect_file_end
puts "     paths in $report"

finish
