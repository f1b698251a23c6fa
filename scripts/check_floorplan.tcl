# ============================================================================
# check_floorplan.tcl : partition floorplan and scan chains against targets
# ============================================================================

# ---------------------------------------------------------------- targets
# From the specification and the interface. A chain entry gives the first
# and last chain index and the clock port of the chain's domain.
set targets [dict create \
  tne_link [dict create \
    utilization_pct 54.0 \
    top_layer       M5 \
    chain_limit     2000 \
    chains          {0 1 phy_rx0_clk 2 3 phy_rx1_clk 4 4 phy_tx_clk 5 11 core_clk} \
    south_pins      {phy_*} \
    srams           {*replay_ram* R0 east *rq_ram* MY west}]]

# The outline is rounded up to 2.16 um, where rows and M4 tracks coincide,
# which may lower the starting utilization by one such step's share.
set height_step_um 2.16

set design $::env(CHECK_DESIGN)
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]

set failures 0
set checked  0

proc result {item passed text} {
  incr ::checked
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc some {items} {
  set shown [lrange $items 0 3]
  if {[llength $items] > 4} {
    lappend shown "and [expr {[llength $items] - 4}] more"
  }
  return [join $shown ", "]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc level {layer} {
  return [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- databases
set ::env(DESIGN) $design
source flow/settings.tcl

set placed_db    [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$build_dir/global_place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
foreach file [list $floorplan_db $placed_db] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

read_db $placed_db
set block [ord::get_db_block]
set die   [$block getDieArea]

# A test plants its faults in the settings and the placed database here
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
  source $::env(CHECK_FAULTS)
}

# ---------------------------------------------------------------- settings
set wanted [dict get $target utilization_pct]
result settings/utilization [expr {abs(100.0 * $target_utilization - $wanted) < 0.01}] \
  "target_utilization $target_utilization, the specification's [expr {$wanted / 100.0}]"

set top_layer [dict get $target top_layer]
set clock_top [lindex [split $clock_routing_layers -] end]
set highest   [lindex [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} \
                 [list $max_routing_layer $clock_top $pin_hor_layer $pin_ver_layer]] end]
result settings/layers [expr {[level $highest] <= [level $top_layer]}] \
  "signal $min_routing_layer-$max_routing_layer, clock $clock_routing_layers, pins $pin_hor_layer $pin_ver_layer, at most $top_layer"

result settings/scan_limit [expr {$scan_chain_limit <= [dict get $target chain_limit]}] \
  "scan_chain_limit $scan_chain_limit, at most [dict get $target chain_limit]"

set planned {}
foreach {first last clock} [dict get $target chains] {
  dict incr planned $clock [expr {$last - $first + 1}]
}
set stated {}
foreach {clock count} $scan_domains {
  dict incr stated $clock $count
}
result settings/scan_domains [expr {[lsort -stride 2 $planned] eq [lsort -stride 2 $stated]}] \
  "chains by clock [lsort -stride 2 $stated], the interface's [lsort -stride 2 $planned]"

# ---------------------------------------------------------------- starting utilization
# Standard cells over the core less the SRAMs, in the floorplan database
# before taps or repair buffers count.
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set start_dbu   [$start getDbuPerMicron]

set cell_area 0.0
set sram_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $start_dbu / $start_dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_core  [$start_block getCoreArea]
set core_width  [expr {double([$start_core dx]) / $start_dbu}]
set free_area   [expr {$core_width * [$start_core dy] / $start_dbu - $sram_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set lowest      [expr {$wanted * (1.0 - $height_step_um * $core_width / $free_area)}]
result floorplan/utilization [expr {$utilization >= $lowest - 0.05 && $utilization <= $wanted + 0.05}] \
  [format "%.2f%% of %.0f um2 at the start, %.2f%% to %.2f%% allowed" $utilization $free_area $lowest $wanted]

# ---------------------------------------------------------------- SRAMs
# Each SRAM sits on its side of the central column, in its orientation,
# with its signal pins on the edge that faces the column.
set die_middle [lindex [centre $die] 0]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result srams/count [expr {[llength $srams] == [llength [dict get $target srams]] / 3}] \
  "[llength $srams] SRAMs: [some [lmap inst $srams {$inst getName}]]"

foreach {pattern orientation side} [dict get $target srams] {
  set found [lmap inst $srams {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    result srams/$side 0 "[llength $found] SRAMs match $pattern"
    continue
  }
  set sram  [lindex $found 0]
  set box   [$sram getBBox]
  set x     [lindex [centre $box] 0]
  set pin_x {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
    }
  }
  set pin_mean [expr {[llength $pin_x] ? [tcl::mathop::+ {*}$pin_x] / [llength $pin_x] : $x}]
  set facing   [expr {($x < $die_middle) == ($pin_mean > $x)}]
  set placed   [expr {$side eq "east" ? $x > $die_middle : $x < $die_middle}]
  set fixed    [expr {[$sram getPlacementStatus] in {FIRM LOCKED COVER}}]
  result srams/$side [expr {[$sram getOrient] eq $orientation && $facing && $placed && $fixed}] \
    "[$sram getName] at x [format %.1f [microns $x]] um in [$sram getOrient] ($orientation on the $side side wanted), pins [expr {$facing ? "facing" : "away from"}] the column, [string tolower [$sram getPlacementStatus]]"
}

# ---------------------------------------------------------------- keep-outs
# No row, and once the placement is legal no standard cell, lies within the
# SRAMs' halo.
set halo [expr {round($macro_halo * [[ord::get_db] getDbuPerMicron])}]

proc near_sram {box} {
  foreach sram $::srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $::halo && [$box xMin] < [$keep xMax] + $::halo
     && [$box yMax] > [$keep yMin] - $::halo && [$box yMin] < [$keep yMax] + $::halo} {
      return 1
    }
  }
  return 0
}

set rows [lmap row [$block getRows] {expr {[near_sram [$row getBBox]] ? [$row getName] : [continue]}}]
result keepouts/rows [expr {[llength $rows] == 0}] \
  "[llength $rows] rows within $macro_halo um of an SRAM[expr {[llength $rows] ? ": [some $rows]" : ""}]"

if {[catch {check_placement} message]} {
  puts "NOTE keepouts/cells          not judged, since the placement is not legal yet: [lindex [split $message \n] 0]"
} else {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced] && [near_sram [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  result keepouts/cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of an SRAM[expr {[llength $intruders] ? ": [some $intruders]" : ""}]"
}

# ---------------------------------------------------------------- pins
# PHY pins on the south edge, every other pin on the north edge
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set south 0
  foreach pattern [dict get $target south_pins] {
    set south [expr {$south || [string match $pattern $name]}]
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [expr {$south ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
      if {!$edge} {
        lappend misplaced "$name off the [expr {$south ? "south" : "north"}] edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result pins/sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of [llength [$block getBTerms]] pins off their edge[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"

# ---------------------------------------------------------------- routing layers
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
        lappend high_wires "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set high [concat $high_pins [lsort -unique $high_wires]]
result layers/used [expr {[llength $high] == 0}] \
  "[llength $high] pins or supply wires above $top_layer[expr {[llength $high] ? ": [some $high]" : ""}]"

# ---------------------------------------------------------------- scan chains
# Each chain runs from its scan_in port through SI and QN pins to its
# scan_out port, through buffers and inverters only.
proc driver_input {inst} {
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {$input eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
  }
  return $input
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [driver_input [$iterm getInst]]
      }
    }
    set net $next
  }
  return "none"
}

proc repeater {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [llength [lmap m [$master getMTerms] {expr {[$m getSigType] eq "SIGNAL" ? $m : [continue]}}]] == 2}]
}

# The next scan flop or scan output port that a net reaches
proc next_stop {net} {
  set waiting [list $net]
  set stops {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[$iterm isInputSignal] && [repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_faults {}
set longest 0
set stitched 0
foreach {first last clock} [dict get $target chains] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set length 0
    set end    ""
    set last_flop ""
    set strangers {}
    set net [$port getNet]
    while {1} {
      set stops [next_stop $net]
      if {[llength $stops] != 1} {
        lappend chain_faults "chain $chain reaches [llength $stops] scan inputs or outputs from net [$net getName], after $length flops"
        break
      }
      lassign [lindex $stops 0] kind stop
      if {$kind eq "port"} {
        set end $stop
        break
      }
      set name [$stop getName]
      if {[dict get $scan_flops $name]} {
        lappend chain_faults "chain $chain loops at $name"
        break
      }
      dict set scan_flops $name 1
      set domain [clock_root [[$stop findITerm CLK] getNet]]
      if {$domain ne $clock} {
        lappend strangers "$name on $domain"
      }
      set last_flop $name
      incr length
      set net [[$stop findITerm QN] getNet]
    }
    if {[llength $strangers]} {
      lappend chain_faults "chain $chain holds [llength $strangers] flops off $clock, such as [lindex $strangers 0]"
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at $end"
    }
    if {[string match *stage1_q* $last_flop]} {
      lappend chain_faults "chain $chain ends on $last_flop, a synchronizer's first stage"
    }
    if {$length > [dict get $target chain_limit]} {
      lappend chain_faults "chain $chain holds $length flops"
    }
    set longest [expr {max($longest, $length)}]
    incr stitched $length
  }
}
set loose [dict keys [dict filter $scan_flops value 0]]
if {[llength $loose]} {
  lappend chain_faults "[llength $loose] scan flops on no chain, [some $loose]"
}
result scan/chains [expr {[llength $chain_faults] == 0}] \
  "$stitched flops, longest chain $longest: [expr {[llength $chain_faults] ? [some $chain_faults] : "each in its domain, ending on no synchronizer"}]"

# ---------------------------------------------------------------- verdict
puts "[expr {$checked - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
