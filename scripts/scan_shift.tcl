# ============================================================================
# scan_shift.tcl : netlist and bench setup for the scan shift check
# ============================================================================

set level   $::env(SCAN_LEVEL)
set out_dir $::env(SCAN_OUT)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}

# ---------------------------------------------------------------- fault
if {$::env(SCAN_FAULT) ne ""} {
  source $::env(SCAN_FAULT)
  puts "note: faults planted from $::env(SCAN_FAULT)"
}

# ---------------------------------------------------------------- chains
# One line per chain: index, clock port, flop count, first .. last flop
proc read_chains {file} {
  if {![file exists $file]} {
    error "no chain report $file"
  }
  set channel [open $file r]
  set chains {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+ \.\. \S+$} $line -> index domain length]} {
      error "unparsed line in $file: $line"
    }
    lappend chains [list $index $domain $length]
  }
  close $channel
  if {[llength $chains] == 0} {
    error "no chains in $file"
  }
  return $chains
}

set chains [read_chains $::env(SCAN_CHAINS)]

# The partitions' chains reach the top's scan ports as chains 12L to
# 12L+11, on the clock ports of link L.
if {$::env(SCAN_PARTITION_CHAINS) ne ""} {
  set partition_chains [read_chains $::env(SCAN_PARTITION_CHAINS)]
  set per_link [llength $partition_chains]
  set links 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tne_link"} {
      incr links
    }
  }
  set own $chains
  set chains {}
  for {set link 0} {$link < $links} {incr link} {
    foreach chain $partition_chains {
      lassign $chain index domain length
      lappend chains [list [expr {$per_link * $link + $index}] [regsub {^phy_} $domain "phy${link}_"] $length]
    }
  }
  set chains [concat $chains $own]
  puts "note: $links partitions modelled by their own netlist, $per_link chains each"
}

# ---------------------------------------------------------------- ports
# Ports grouped into buses by name, each with its direction and width
set port_direction [dict create]
set port_width     [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^(.+)\[\d+\]$} $name -> name
  dict set port_direction $name [$bterm getIoType]
  dict incr port_width $name
}

set scan_width [dict get $port_width scan_in]
if {[dict get $port_width scan_out] != $scan_width} {
  error "scan_in and scan_out differ in width"
}

set indices [lsort -integer [lmap chain $chains {lindex $chain 0}]]
if {[llength [lsort -unique $indices]] != [llength $indices]} {
  error "a chain index is listed twice in the chain reports"
}
set missing {}
for {set index 0} {$index < $scan_width} {incr index} {
  if {[lsearch -exact -integer $indices $index] < 0} {
    lappend missing $index
  }
}
if {[llength $missing] > 0} {
  error "no chain reported on scan ports [join $missing {, }]"
}
if {[lindex $indices end] >= $scan_width} {
  error "chain [lindex $indices end] is reported, but $level has $scan_width scan ports"
}

set domains [lsort -unique [lmap chain $chains {lindex $chain 1}]]
foreach domain $domains {
  if {![dict exists $port_direction $domain] || [dict get $port_direction $domain] ne "INPUT"} {
    error "chain domain $domain is no input port of $level"
  }
}

# ---------------------------------------------------------------- netlist
# Cells without signal pins (taps, fillers, decaps) have no model.
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
# A stitched scan_out port's old tie net keeps the port's name, which the
# netlist writer would join to the port. The flow's final stage renames it,
# and so does this copy.
set clashes 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "port_clash_$clashes"
    incr clashes
  }
}
write_verilog $out_dir/$level.v
puts "note: $removed cells without signal pins left out of the netlist"

# ---------------------------------------------------------------- bench setup
set channel [open $out_dir/scan_chains.svh w]
puts $channel "localparam int    SCAN_WIDTH = $scan_width;"
puts $channel "localparam int    CHAINS     = [llength $chains];"
puts $channel "localparam int    DOMAINS    = [llength $domains];"
puts $channel "localparam string LEVEL      = \"$level\";"
puts $channel "localparam string DOMAIN_NAME \[DOMAINS\] = '{[join [lmap domain $domains {format {"%s"} $domain}] {, }]};"
puts $channel "localparam int CHAIN_PORT   \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 0}] {, }]};"
puts $channel "localparam int CHAIN_DOMAIN \[CHAINS\] = '{[join [lmap chain $chains {lsearch -exact $domains [lindex $chain 1]}] {, }]};"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
close $channel

# Clocks come from the bench, resets are held inactive, scan_en is high
# and every other input is held low.
set connections {}
set held_low {}
set resets {}
foreach name [lsort [dict keys $port_direction]] {
  set direction [dict get $port_direction $name]
  set domain [lsearch -exact $domains $name]
  if {$name in {scan_in scan_out}} {
    set signal $name
  } elseif {$name eq "scan_en"} {
    set signal "1'b1"
  } elseif {$direction eq "OUTPUT"} {
    set signal ""
  } elseif {$domain >= 0} {
    set signal "shift_clock\[$domain\]"
  } elseif {[string match *_rst_n $name]} {
    set signal "1'b1"
    lappend resets $name
  } else {
    set signal "'0"
    if {[string match *_clk $name]} {
      lappend held_low $name
    }
  }
  lappend connections [format "  .%-22s (%s)" $name $signal]
}

set channel [open $out_dir/scan_dut.svh w]
puts $channel "$level dut ("
puts $channel [join $connections ",\n"]
puts $channel ");"
close $channel

puts "note: resets held inactive: [join $resets {, }]"
if {[llength $held_low] > 0} {
  puts "note: clocks without a chain held low: [join $held_low {, }]"
}
puts "note: [llength $chains] chains on [llength $domains] clocks, $scan_width scan ports"
