# ============================================================================
# gray_report.tcl : delay and skew of every Gray pointer bus
# ============================================================================

# ---------------------------------------------------------------- targets
# The specification's bounds, and the buses of each level: a write and a
# read pointer in each lane buffer and in the transmit FIFO of every copy.
set bound_ps   600.0
set skew_ps    150.0
set bus_counts {tne_link 6 tne_top 48}

if {[info commands result] eq ""} {
  set failures 0
  set checked  0
  proc result {item passed text} {
    incr ::checked
    if {!$passed} {
      incr ::failures
    }
    puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  }
}

set faults [expr {[info exists ::env(GRAY_FAULTS)] ? $::env(GRAY_FAULTS) : ""}]

# ---------------------------------------------------------------- session
# Alone, the script reads the partition's database at one corner. Flat
# timing sources it into its own session instead, with both levels and
# their constraints loaded and gray_level and gray_corner set.
if {![info exists flat_session]} {
  set gray_level  $::env(GRAY_DESIGN)
  set gray_corner $::env(GRAY_CORNER)
  set ::env(DESIGN) $gray_level
  source flow/settings.tcl
  foreach lib [concat $cell_libs($gray_corner) $sram_libs] {
    read_liberty $lib
  }
  read_db $::env(GRAY_DB)

  # A test plants its faults in the database here
  if {$faults ne ""} {
    source $faults
  }

  read_sdc flow/constraints/$gray_level.func.sdc

  # With extracted parasitics the clock tree is built, and the skew counts
  # the clock arrivals at both ends. Before it the clocks stay ideal.
  set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    set basis "extracted parasitics, propagated clocks"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set basis "placement estimates, ideal clocks"
    set ideal_clocks 1
  }
} else {
  set basis "both levels flat, parasitics of every copy, propagated clocks"

  # A test plants its faults in the flat netlist's timing here
  if {$faults ne ""} {
    source $faults
  }
}

# The latest rising arrival at the clock pin of the flop that owns a pin.
# An ideal clock's edge is at zero, whatever the pin's own arrival reads.
proc clock_arrival {pin} {
  if {[info exists ::ideal_clocks]} {
    return 0.0
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      set arrival [get_property $other arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $other] has no clock arrival"
      }
      return $arrival
    }
  }
  error "[get_full_name $pin] is on no flop with a CLK pin"
}

proc bus_row {item passed text} {
  result [format %-38s $item] $passed $text
}

# ---------------------------------------------------------------- buses
# Every first synchronizer stage behind a Gray pointer, grouped by its
# tne_sync instance, in the partition or in each copy of it
set buses {}
foreach pin [get_pins -hierarchical *gray_sync.stage1_q*/D] {
  dict lappend buses [regsub {\.stage1_q[^/]*/D$} [get_full_name $pin] ""] $pin
}

puts "Gray pointer buses of $gray_level at the $gray_corner corner, $basis"
puts [format "     %-38s %s" "bus" "bits  launch (ps)  slack (ps)  spread (ps)"]

# Launch is the data arrival at the first stage less the clock arrival at
# the launching flop, as the set_max_delay -ignore_clock_latency bound
# counts it. Spread compares each bit's arrival with its own capture
# clock, so both trees count.
set worst_launch 0.0
set worst_spread 0.0
foreach bus [lsort -dictionary [dict keys $buses]] {
  set bits    [dict get $buses $bus]
  set launch  {}
  set offsets {}
  set untimed {}
  set slack   1e9
  foreach pin $bits {
    set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$end eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    # The path is read whole first, because a later query may free it.
    set points [get_property $end points]
    set start  [get_property [lindex $points 0] pin]
    set data   [get_property [lindex $points end] arrival]
    set bit_slack [get_property $end slack]
    if {[catch {list [clock_arrival $start] [clock_arrival $pin]} clocks]} {
      lappend untimed "[get_full_name $pin] ($clocks)"
      continue
    }
    lassign $clocks launch_clock capture_clock
    set slack [expr {min($slack, $bit_slack)}]
    lappend launch  [expr {$data - $launch_clock}]
    lappend offsets [expr {$data - $capture_clock}]
  }

  if {[llength $untimed] > 0 || [llength $launch] == 0} {
    bus_row $gray_corner/$bus 0 \
      "[llength $untimed] of [llength $bits] bits have no timed path from a clocked launch, such as [lindex $untimed 0]"
    continue
  }
  set longest [tcl::mathfunc::max {*}$launch]
  set spread  [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  set worst_launch [expr {max($worst_launch, $longest)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  bus_row $gray_corner/$bus [expr {$slack >= 0 && $longest <= $bound_ps && $spread <= $skew_ps}] \
    [format "%4d  %11.1f  %10.1f  %11.1f" [llength $bits] $longest $slack $spread]
}

set wanted [dict get $bus_counts $gray_level]
result $gray_corner/buses [expr {[dict size $buses] == $wanted}] \
  [format "%d buses found, %d wanted, worst launch %.1f ps against %.0f, worst spread %.1f ps against %.0f" \
    [dict size $buses] $wanted $worst_launch $bound_ps $worst_spread $skew_ps]

if {![info exists flat_session]} {
  puts "[expr {$checked - $failures}] passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}
