# ============================================================================
# gray_report.tcl : delay and skew of every Gray pointer bus
# ============================================================================

# ---------------------------------------------------------------- targets
# The specification's bounds, and the buses of one partition: a write and a
# read pointer in each lane buffer and in the transmit FIFO.
set bound_ps   600.0
set skew_ps    150.0
set buses_each 6

set design $::env(GRAY_DESIGN)
set ::env(DESIGN) $design
source flow/settings.tcl

set failures 0
set checked  0

proc result {item passed text} {
  incr ::checked
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# ---------------------------------------------------------------- design
foreach lib [concat $cell_libs(slow) $sram_libs] {
  read_liberty $lib
}
read_db $::env(GRAY_DB)

# A test plants its faults in the database here
if {[info exists ::env(GRAY_FAULTS)] && $::env(GRAY_FAULTS) ne ""} {
  source $::env(GRAY_FAULTS)
}

read_sdc flow/constraints/$design.func.sdc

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
}

# The latest rising arrival at the clock pin of the flop that owns a pin
proc clock_arrival {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK"} {
      return [get_property $other arrival_max_rise]
    }
  }
  error "[get_full_name $pin] is on no flop with a CLK pin"
}

# ---------------------------------------------------------------- buses
# Every first synchronizer stage behind a Gray pointer, grouped by its
# tne_sync instance
set stages {}
foreach pin [get_pins -hierarchical *gray_sync.stage1_q*/D] {
  set name [get_full_name $pin]
  dict lappend stages [lindex [split $name "/"] 0 ] $pin
}
set buses {}
dict for {stage pins} $stages {
  dict lappend buses [regsub {\.stage1_q.*$} $stage ""] {*}$pins
}

puts "Gray pointer buses of $design at the slow corner, with $basis"
puts [format "%-4s %-34s %s" "" "bus" "bits  longest (ps)  slack (ps)  skew (ps)"]

foreach bus [lsort [dict keys $buses]] {
  set arrivals {}
  set longest  0.0
  set slack    1e9
  foreach pin [dict get $buses $bus] {
    set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$end eq ""} {
      result $bus 0 "no timed path reaches [get_full_name $pin]"
      continue
    }
    # The bound ignores clock latency, so the launch edge is at zero. The
    # path is read whole first, because a later query may free it.
    set points [get_property $end points]
    set launch [get_property [lindex $points 0] pin]
    set data   [get_property [lindex $points end] arrival]
    set slack  [expr {min($slack, [get_property $end slack])}]
    set longest [expr {max($longest, $data)}]
    lappend arrivals [expr {[clock_arrival $launch] + $data - [clock_arrival $pin]}]
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  result $bus [expr {$slack >= 0 && $longest <= $bound_ps && $skew <= $skew_ps}] \
    [format "%4d  %12.1f  %10.1f  %9.1f" [llength $arrivals] $longest $slack $skew]
}

result buses [expr {[dict size $buses] == $buses_each}] \
  "[dict size $buses] buses found, $buses_each wanted in each partition, which stands for all eight copies"

# ---------------------------------------------------------------- verdict
puts "[expr {$checked - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
