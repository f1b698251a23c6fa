# ============================================================================
# slvt_share.tcl : cell count by threshold voltage of one level
# ============================================================================

set input $::env(SLVT_INPUT)

# ---------------------------------------------------------------- design
# A database is read whole. A netlist needs no library, since only the
# masters' names count, so every cell is linked as a black box.
set names {}
if {[string match *.odb $input]} {
  read_db $input
  set block [ord::get_db_block]
  set level [$block getName]
  if {[info exists ::env(SLVT_FAULTS)] && $::env(SLVT_FAULTS) ne ""} {
    source $::env(SLVT_FAULTS)
  }
  foreach inst [$block getInsts] {
    lappend names [[$inst getMaster] getName]
  }
} else {
  set channel [open $input]
  set modules [regexp -all -inline -line {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $channel]]
  close $channel
  set level ""
  foreach candidate {tne_top tne_link} {
    if {[lsearch -exact $modules $candidate] >= 0} {
      set level $candidate
      break
    }
  }
  if {$level eq ""} {
    error "$input defines neither tne_top nor tne_link"
  }
  read_verilog $input
  link_design $level
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      lappend names [get_property $cell ref_name]
    }
  }
}

# ---------------------------------------------------------------- count
# Taps, fillers and decaps have no logic and are left out. Every other
# master must be a kit cell, an SRAM or the partition.
set total      0
set slvt       0
set srams      0
set partitions 0
set strangers  {}
foreach name $names {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr total
    if {$flavour eq "SL"} {
      incr slvt
    }
  } elseif {[string match fakeram7_* $name]} {
    incr srams
  } elseif {$name eq "tne_link"} {
    incr partitions
  } else {
    dict incr strangers $name
  }
}

if {[dict size $strangers] > 0} {
  puts "unknown masters: [lrange [dict keys $strangers] 0 4]"
}
puts [format "COUNT %s %d %d %d %d %d" $level $total $slvt $srams $partitions [dict size $strangers]]
