# ============================================================================
# clock_trees.tcl : insertion delay and skew of every clock tree
# ============================================================================

# ---------------------------------------------------------------- targets
# The specification's caps in ps, by clock name. The core tree counts from
# the top's port to every partition flop when both levels are loaded.
set tree_targets {
  core_clk     600 100
  phy*_rx*_clk 350  80
  phy*_tx_clk  350  80
  apb_clk      {}   {}
}

# The partition's share of the core tree, from its own core_clk pin
set partition_core_cap 250

# Trees with a target in one partition, and in the top with its partitions
set tree_counts {tne_link 4 tne_top 25}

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

# ---------------------------------------------------------------- session
# Alone, the script reads one level's database at one corner. Flat timing
# sources it into its own session instead, with the design loaded and
# tree_level and tree_corner set.
if {![info exists flat_session]} {
  set database $::env(TREES_DB)
  set spef     $::env(TREES_SPEF)

  read_db $database
  set tree_level [[ord::get_db_block] getName]
  if {$tree_level ne "tne_link"} {
    result $tree_level/database 0 "$database: the top's trees reach into the partitions, so they need its database too"
    exit 1
  }
  set ::env(DESIGN) $tree_level
  source flow/settings.tcl
  set tree_targets [lreplace $tree_targets 1 1 $partition_core_cap]
  set tree_corner $::env(TREES_CORNER)
  foreach lib [concat $cell_libs($tree_corner) $sram_libs] {
    read_liberty $lib
  }

  if {[info exists ::env(TREES_FAULTS)] && $::env(TREES_FAULTS) ne ""} {
    source $::env(TREES_FAULTS)
  }

  set ::clock_tree_built 1
  read_sdc flow/constraints/$design.func.sdc

  # Extracted parasitics where the caller gives them, else the flow's own
  # estimate from the placement, with clock wires on M5
  if {$spef ne ""} {
    read_spef $spef
    set basis "parasitics from $spef"
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set basis "parasitics estimated from the placement"
  }
  set_propagated_clock [all_clocks]
  puts "Clock trees of $design at the $tree_corner corner, $basis, with the constraints' derates"
}

# ---------------------------------------------------------------- trees
# Sinks are the clock pins of every flop and SRAM on the clock, behind a
# clock gate or not. Insertion is the late rising arrival at each, and skew
# the spread of those arrivals.
proc tree_target {clock} {
  foreach {pattern insertion skew} $::tree_targets {
    if {[string match $pattern $clock]} {
      return [list $insertion $skew]
    }
  }
  return ""
}

set targeted 0
foreach clock [lsort -dictionary [lmap object [all_clocks] {get_name $object}]] {
  set target [tree_target $clock]
  if {$target eq ""} {
    result $tree_corner/$clock 0 "no tree target for this clock"
    continue
  }
  lassign $target insertion_cap skew_cap

  set arrivals {}
  set flops    {}
  set missing  {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend flops $arrival
    }
  }
  if {[llength $arrivals] == 0 || [llength $missing] > 0} {
    result $tree_corner/$clock 0 "[llength $arrivals] sinks timed, [llength $missing] without a clock arrival [lrange $missing 0 2]"
    continue
  }

  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_pin
  lassign [lindex $arrivals end] latest last_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  set figures [format "%6d sinks  mean %6.1f  max %6.1f  skew %6.1f ps" [llength $arrivals] $mean $latest $skew]

  # The SRAMs may be clocked early on purpose, so the flops' own spread is
  # shown beside the skew that is judged.
  if {[llength $flops] > 0 && [llength $flops] < [llength $arrivals]} {
    set flop_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
    append figures [format " (flops alone %.1f)" $flop_skew]
  }

  if {$insertion_cap eq ""} {
    puts [format "NOTE %-28s %s, no target" $tree_corner/$clock $figures]
    continue
  }
  incr targeted
  result $tree_corner/$clock [expr {$latest <= $insertion_cap && $skew <= $skew_cap}] \
    "$figures, caps $insertion_cap and $skew_cap"
  puts "     earliest $first_pin, latest $last_pin"
}

set wanted [expr {[dict exists $tree_counts $tree_level] ? [dict get $tree_counts $tree_level] : -1}]
result $tree_corner/trees [expr {$targeted == $wanted}] "$targeted trees with targets in $tree_level, $wanted wanted"

if {![info exists flat_session]} {
  puts "[expr {$checked - $failures}] passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}
