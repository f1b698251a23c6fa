# ============================================================================
# flat_timing.tcl : one mode and corner of flat timing across both levels
# ============================================================================

# ---------------------------------------------------------------- targets
# The specification bounds every reset input at 600 ps from its top-level
# pin to the flops of its tne_rst_sync. The top's constraints must bound
# each one by themselves, as chip integration reads them, so the
# partition's reset lines are read here and not applied. Its own 200 ps
# share behind its pin has no meaning once both levels are one netlist.
set reset_bound_ps 600
set reset_input_count [expr {2 + 3 * 8}]
set path_count     10

set ::env(DESIGN) tne_top
source flow/settings.tcl

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set top_v     $::env(FLAT_TOP_V)
set top_spef  $::env(FLAT_TOP_SPEF)
set link_v    $::env(FLAT_LINK_V)
set link_spef $::env(FLAT_LINK_SPEF)
set trees_only [expr {[info exists ::env(FLAT_TREES_ONLY)] && $::env(FLAT_TREES_ONLY) eq "1"}]
set gray_only  [expr {[info exists ::env(FLAT_GRAY_ONLY)] && $::env(FLAT_GRAY_ONLY) eq "1"}]

set failures 0
set checked  0
set started  [clock seconds]

proc result {item passed text} {
  incr ::checked
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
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

set item $mode/$corner

# ---------------------------------------------------------------- inputs
set sdc_file   flow/constraints/tne_top.$mode.sdc
set crossings  flow/constraints/tne_link.crossings.sdc
set partition_environment flow/constraints/tne_link.environment.sdc
set missing {}
foreach file [list $top_v $top_spef $link_v $link_spef $sdc_file $crossings $partition_environment] {
  if {$file eq "" || ![file exists $file]} {
    lappend missing [expr {$file eq "" ? "(not given)" : $file}]
  }
}
set extra_sdc [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : ""}]
if {$extra_sdc ne "" && ![file exists $extra_sdc]} {
  lappend missing $extra_sdc
}
result $item/inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing: [join $missing {, }]" : "both netlists, both parasitics and the constraints found"}]
if {[llength $missing]} {
  finish
}

# ---------------------------------------------------------------- design
# The kit's FF RVT file lacks a few arcs of its SS twin (1111), some cells
# carry arcs from outputs (1212), and the SRAM views serve every corner
# (1140), as in the flow.
suppress_msg 1111 1212 1140
foreach lib [concat $cell_libs($corner) $sram_libs] {
  read_liberty $lib
}

step "netlists"
set link_messages [messages_of {
  read_verilog $link_v
  read_verilog $top_v
  link_design tne_top
}]
# Taps, fillers and decaps have no timing view, and a netlist that keeps
# them links them as empty boxes.
set physical [lsearch -all -inline -regexp $link_messages {module (TAPCELL|FILLER|DECAP)\S* not found}]
set link_messages [lsearch -all -inline -not -regexp $link_messages {module (TAPCELL|FILLER|DECAP)\S* not found}]
if {[llength $physical] > 0} {
  puts [format "NOTE %-28s %d physical cell masters linked as empty boxes" $item/netlists [llength $physical]]
}
set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == tne_link" *] {get_full_name $cell}]]
set linked [expr {[llength $link_messages] == 0 && [llength $copies] == $row_links}]
result $item/netlists $linked \
  "[llength $copies] partition copies, $row_links wanted, [llength $link_messages] link messages [lrange $link_messages 0 2]"
if {!$linked} {
  finish
}

# ---------------------------------------------------------------- parasitics
# The top's file, then the partition's once for every copy
step "parasitics"
set spef_messages [messages_of {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $link_spef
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
result $item/parasitics [expr {[llength $spef_messages] == 0 && [llength $unannotated] == 0}] \
  "[llength $unannotated] loaded drivers not fully annotated[expr {[llength $unannotated] ? " [lrange $unannotated 0 2]" : ""}], $floating drive nothing, [llength $spef_messages] messages [lrange $spef_messages 0 2]"

# ---------------------------------------------------------------- constraints
# The top's constraints of the mode as written. Every warning counts, above
# all a name that matches nothing.
step "constraints"
set ::clock_tree_built 1
set sdc_messages [messages_of {
  read_sdc $sdc_file
}]
set sdc_text "$sdc_file: [llength $sdc_messages] warnings or errors[expr {[llength $sdc_messages] ? ", such as [lindex $sdc_messages 0]" : ""}]"

# The trees need only the clocks, case analysis and derates, so there the
# constraints' messages are shown and not judged.
if {$trees_only} {
  puts [format "NOTE %-28s %s" $item/sdc $sdc_text]
  set_propagated_clock [all_clocks]
  step "clock trees"
  set flat_session 1
  set tree_level   tne_top
  set tree_corner  $corner
  source scripts/clock_trees.tcl
  finish
}
result $item/sdc [expr {[llength $sdc_messages] == 0}] $sdc_text

# ---------------------------------------------------------------- shift case
# An ICG cell whose SE is held at 1 passes no clock edge in OpenSTA, which
# left every register behind a gate untimed in the shift mode. There
# scan_en is held at the scan flops' SE pins only, and the gates' SE pins
# stay free, so the gated registers are timed with the gate passing the
# clock as it does while the chains shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  set gates [llength [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]]
  set_case_analysis 1 $scan_enables
  result $item/shift_case [expr {[llength $scan_enables] > 0 && $gates > 0}] \
    "scan_en held at [llength $scan_enables] scan flop SE pins, free at $gates clock gates"
}

# The partition's crossings, for each copy on that copy's clocks. Each line
# of the partition's file must be one that is understood here.
set text ""
set channel [open $crossings]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  append text $line
  if {![string match {*\\} $line]} {
    append text \n
  } else {
    set text [string range $text 0 end-1]
  }
}
close $channel

proc copy_clock {link name} {
  return [regsub {^phy_} $name "phy${link}_"]
}

set exceptions {}
set reset_ports {}
set unread {}
foreach line [split [string trim $text] \n] {
  set line [string trim $line]
  if {[regexp {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+(\S+)\]\s+-to\s+\[get_clocks\s+(\S+)\]$} $line -> bound from to]} {
    lappend exceptions [list max $bound $from $to]
  } elseif {[regexp {^set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\S+)\]\s+-to\s+\[get_clocks\s+(\S+)\]$} $line -> from to]} {
    lappend exceptions [list hold {} $from $to]
  } elseif {[regexp {^set reset_inputs\s+\[get_ports\s+\{([^\}]*)\}\]$} $line -> names]} {
    set reset_ports $names
  } elseif {[regexp {^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\$reset_inputs$} $line]} {
    lappend exceptions [list reset_max {} {} {}]
  } elseif {[regexp {^set_false_path\s+-hold\s+-from\s+\$reset_inputs$} $line]} {
    lappend exceptions [list reset_hold {} {} {}]
  } else {
    lappend unread $line
  }
}
result $item/partition_sdc [expr {[llength $unread] == 0 && [llength $exceptions] > 0}] \
  "$crossings: [llength $exceptions] exceptions for each copy, [llength $unread] lines not understood [lrange $unread 0 1]"

set applied {}
set exception_messages [messages_of {
  for {set link 0} {$link < $row_links} {incr link} {
    foreach exception $exceptions {
      lassign $exception kind bound from to
      set from [copy_clock $link $from]
      set to   [copy_clock $link $to]
      switch $kind {
        max {
          set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
          lappend applied [list clocks $from $to]
        }
        hold {
          set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
        reset_max -
        reset_hold {
        }
      }
    }
  }
}]
set applied [lsort -unique $applied]

# The partition's SRAMs have a typical view only, and keep their own
# derates on the flat netlist.
set channel [open $partition_environment]
set derates [regexp -all -inline -line {^set_timing_derate\s.*\[get_lib_cells\s.*$} [read $channel]]
close $channel
lappend exception_messages {*}[messages_of {
  foreach derate $derates {
    eval $derate
  }
}]
result $item/partition_exceptions [expr {[llength $exception_messages] == 0}] \
  "[llength $applied] bounds and [llength $derates] SRAM derates applied, [llength $exception_messages] warnings [lrange $exception_messages 0 1]"

if {$extra_sdc ne ""} {
  set extra_messages [messages_of {
    read_sdc $extra_sdc
  }]
  result $item/extra_sdc [expr {[llength $extra_messages] == 0}] \
    "$extra_sdc: [llength $extra_messages] warnings or errors[expr {[llength $extra_messages] ? ", such as [lindex $extra_messages 0]" : ""}]"
}

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reset bounds
# Every reset input needs a path to a flip-flop bounded by the top's
# constraints alone, and arrives there within the specification's 600 ps.
set reset_report $out_dir/reset_bounds_${mode}_$corner.txt
set channel [open $reset_report w]
puts $channel "Reset inputs of tne_top in the $mode mode at the $corner corner, worst bounded path of each"
close $channel
set reset_inputs [get_ports -quiet *_rst_n]
set unbounded {}
set loose {}
foreach port $reset_inputs {
  set name [get_full_name $port]
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend unbounded $name
    continue
  }
  set path_end [lindex $ends 0]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  if {![$path_end is_path_delay] || $arrival > $reset_bound_ps} {
    lappend loose "$name ([format %.1f $arrival] ps)"
  }
  sta::redirect_file_append_begin $reset_report
  report_checks -from $port -path_delay max -format end -digits 1
  sta::redirect_file_end
}
result $item/reset_bounds \
  [expr {[llength $reset_inputs] == $reset_input_count && [llength $unbounded] == 0 && [llength $loose] == 0}] \
  "[llength $reset_inputs] reset inputs ($reset_input_count wanted), [llength $unbounded] unbounded[expr {[llength $unbounded] ? " [lrange $unbounded 0 2]" : ""}], [llength $loose] unbounded by a delay or later than $reset_bound_ps ps[expr {[llength $loose] ? " [lrange $loose 0 1]" : ""}], see $reset_report"

# ---------------------------------------------------------------- Gray buses
# The buses need the partition's crossing bounds on every copy, so they
# are measured here, after those are applied.
if {$gray_only} {
  step "Gray pointer buses"
  set flat_session 1
  set gray_level   tne_top
  set gray_corner  $corner
  source scripts/gray_report.tcl
  finish
}

# ---------------------------------------------------------------- trees
# In the shift mode scan_en holds every clock gate open, and OpenSTA then
# passes no clock edge through it, so the trees are judged in the
# functional mode.
if {$mode eq "func"} {
  step "clock trees"
  set flat_session 1
  set tree_level   tne_top
  set tree_corner  $corner
  source scripts/clock_trees.tcl
}

# ---------------------------------------------------------------- checks
# Reset inputs are bounded by set_max_delay and carry no input delay. A
# scan flop input that the mode leaves untimed is expected too: in the
# functional mode the first SI of each chain, behind the scan_in ports that
# the top's constraints exclude, and in the shift mode every D input, which
# scan_en's case analysis cuts off as at each level alone.
step "check_setup"
sta::redirect_string_begin
check_setup -verbose
set setup_text [string trim [sta::redirect_string_end]]
set setup_file $out_dir/check_setup_${mode}_$corner.txt
set channel [open $setup_file w]
puts $channel $setup_text
close $channel

set untimed_pin [dict get {func SI shift D} $mode]
set problems {}
set untimed 0
set section ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*input ports missing set_input_delay*" $section] && ![string match "*unconstrained endpoints*" $section]} {
      lappend problems $section
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string match "*input ports missing set_input_delay*" $section] && ![string match *_rst_n $name]} {
      lappend problems "input $name has no input delay"
    } elseif {[string match "*unconstrained endpoints*" $section]} {
      set pin [get_pins -quiet $name]
      if {[string match */$untimed_pin $name] && $pin ne "" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr untimed
      } else {
        lappend problems "$name is not timed"
      }
    }
  }
}
if {$untimed > 0} {
  puts [format "NOTE %-28s %d scan flop %s inputs untimed in this mode" $item/check_setup $untimed $untimed_pin]
}
result $item/check_setup [expr {[llength $problems] == 0}] \
  "[llength $problems] problems[expr {[llength $problems] ? ": [join [lrange $problems 0 2] {; }]" : ""}], see $setup_file"

# ---------------------------------------------------------------- slack
step "slack"
set report $out_dir/timing_${mode}_$corner.txt
foreach {check delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set endpoints [sta::endpoint_violation_count $delay]
  result $item/$check [expr {$wns >= 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" $wns $tns $endpoints]
}

set channel [open $report w]
puts $channel "Flat timing of tne_top in the $mode mode at the $corner corner"
close $channel
sta::redirect_file_append_begin $report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count $path_count -format end -digits 1
}
foreach delay {max min} {
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# The five worst endpoints of each check, over all path groups
foreach delay {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 5 -format end -digits 1
  set ends {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      lappend ends [list $slack [string trim $line]]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $ends] 0 4] {
    puts "     $delay [lindex $entry 1]"
  }
}
puts "     paths in $report"

finish
