# ============================================================================
# global_place.tcl : global placement and scan chain stitching
# ============================================================================

source flow/common.tcl
open_stage $build_dir/pdn.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# ---------------------------------------------------------------- placement
remove_buffers
if {![info exists global_place_args]} {
  set global_place_args {-routability_driven}
}
global_placement -density $placement_density -timing_driven {*}$global_place_args
save_picture $build_dir/global_place.png

# ---------------------------------------------------------------- scan chains
# Chains are cut by clock domain and stitched in placement order. Each
# domain's flops are split into vertical strips, one per chain, and every
# chain runs down the west half of its strip and back up the east half, so
# both of its ends lie near the scan pins on the north edge.
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Band order: descending runs from the north edge down, ascending back up.
# The direction along x alternates from band to band.
proc snake {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer -index 1 -increasing $keyed]
  set sorted [lsort -integer -index 0 $order $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict lappend flops_by_domain [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

set chain_count 0
foreach {domain chains} $scan_domains {
  incr chain_count $chains
  if {![dict exists $flops_by_domain $domain]} {
    error "no scan flops on clock $domain"
  }
}
foreach domain [dict keys $flops_by_domain] {
  if {![dict exists $scan_domains $domain]} {
    error "scan flops on clock $domain, which has no chain"
  }
}
set scan_width [llength [get_ports scan_in*]]
if {$chain_count != $scan_width - $scan_port_offset} {
  error "scan_domains lists $chain_count chains for [expr {$scan_width - $scan_port_offset}] scan inputs"
}

set band [expr {round(4 * $row_height / [ord::dbu_to_microns 1])}]
set hop_limit  [expr {round($scan_hop_limit / [ord::dbu_to_microns 1])}]
set hop_master [[ord::get_db] findMaster $scan_hop_buffer]
set hop_count  0

proc hop_length {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set chain_index $scan_port_offset
set chain_report {}
set orphans {}

foreach {domain chains} $scan_domains {
  set keyed [lmap flop [dict get $flops_by_domain $domain] {list [lindex [location $flop] 0] $flop}]
  set flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set total [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$total * $chain / $chains}]
    set last  [expr {$total * ($chain + 1) / $chains - 1}]
    set strip [lrange $flops $first $last]
    if {[llength $strip] > $scan_chain_limit} {
      error "chain $chain_index on $domain holds [llength $strip] flops, over $scan_chain_limit"
    }

    set half  [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] [snake [lrange $strip $half end] $band 0]]

    # Flops behind one clock gate stay together, in the order in which the
    # snake first meets their group. A link between two branches of the
    # tree is a hold risk, since its clock skew can exceed clock-to-output.
    set position 0
    set group_rank [dict create]
    set keyed {}
    foreach flop $order {
      set group [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $group_rank $group]} {
        dict set group_rank $group $position
      }
      lappend keyed [list [dict get $group_rank $group] $position $flop]
      incr position
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    # A synchronizer's first stage must never drive the scan output.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *stage1_q* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain_index holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Stitch scan_in, each QN to the next SI, and the last QN to scan_out.
    # Keeping a gate's flops together leaves some hops across the block,
    # whose routed slews missed the limit (run 24), so a hop longer than
    # scan_hop_limit is driven by a buffer of its own beside its flop.
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set source ""
    foreach flop $order {
      if {$source ne "" && [hop_length $source $flop] > $hop_limit} {
        set hop_net [odb::dbNet_create $block "scan_hop_$hop_count"]
        set buffer [odb::dbInst_create $block $hop_master "scan_hop_buffer_$hop_count"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop_net
        $buffer setLocation {*}[location $source]
        $buffer setPlacementStatus PLACED
        set previous $hop_net
        incr hop_count
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set source $flop
    }

    # The RTL ties scan_out low, often on a net that other constants share,
    # so the port moves to a net of its own behind a new buffer.
    set port    [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$port getNet]
    $port disconnect
    if {[$old_net getBTermCount] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend orphans [[$iterm getInst] getName]
        }
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain_index"]
    $port connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[location [lindex $order end]]
    $buffer setPlacementStatus PLACED

    lappend chain_report [format "%-4d %-12s %5d  %s .. %s" $chain_index $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain_index
  }
}

# The former drivers of the scan outputs, constant ties and their buffers,
# are removed once nothing else loads them.
while {[llength $orphans] > 0} {
  set inst [$block findInst [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend orphans [[$driver getInst] getName]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}

set channel [open $build_dir/reports/scan_chains.txt w]
puts $channel [join $chain_report "\n"]
close $channel
set channel [open $build_dir/reports/scan_hops.txt w]
puts $channel "$hop_count hops over $scan_hop_limit um driven by a buffer of their own"
close $channel

# ---------------------------------------------------------------- report
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/reports/global_place_timing.txt
report_tns -digits 1 >> $build_dir/reports/global_place_timing.txt

save_stage global_place
