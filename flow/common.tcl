# ============================================================================
# common.tcl : procedures shared by the OpenROAD stages
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------- views
# The kit's FF RVT file lacks a few XOR and half-adder arcs of its SS twin
# (STA-1111), some cells carry arcs from outputs (STA-1212), and the
# single-corner SRAM views are read once for each corner (STA-1140).
proc read_libraries {{corners {slow fast}}} {
  global cell_libs sram_libs block_libs
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $sram_libs $block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
    read_lef $lef
  }
}

# ---------------------------------------------------------------- stages
proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_parasitics
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

# Port budgets count from the mean clock arrival at the registers, which
# the installed signoff helpers measure.
proc read_constraints {} {
  global design
  source /opt/signoff/sdc.tcl
  read_sdc flow/constraints/$design.func.sdc
}

# write_timing_model counts an input's driving cell into every arc, and
# set_drive does not take a driving cell off again (run 24's views read
# clock-to-output up to 33 ps long), so timing views read a copy of the
# constraints without set_driving_cell.
proc read_constraints_undriven {} {
  global design
  set folder [exec mktemp -d]
  foreach file [glob flow/constraints/$design.*.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
    if {[regexp -line {^[^#]*set_driving_cell} $text]} {
      error "$file: a set_driving_cell is left after filtering"
    }
    set channel [open $folder/[file tail $file] w]
    puts -nonewline $channel $text
    close $channel
  }
  source /opt/signoff/sdc.tcl
  read_sdc $folder/$design.func.sdc
  file delete -force $folder
}

# Layer values are the platform's. Clock nets are estimated on M5, whose
# resistance is well under the platform's average for clock wires.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------- scan
# SDFH has two pins more than DFFHQN, so odb cannot swap the master in place.
# Each flop is rebuilt under its own name on the same nets, and its scan
# enable joins scan_en. Scan inputs stay open until the chains are stitched.
proc insert_scan_flops {} {
  global scan_flop_map
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master_name]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}

# The clock port behind a net, traced back through clock gates and buffers
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$input eq "" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set input [$iterm getNet]
        }
      }
    }
    set net $input
  }
}

# ---------------------------------------------------------------- measures
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  return $area
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}

proc report_vt_mix {file} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set percent [expr {100.0 * $slvt / max($total, 1)}]
  set channel [open $file w]
  puts $channel [format "cells        %d" $total]
  puts $channel [format "slvt_cells   %d" $slvt]
  puts $channel [format "slvt_pct     %.1f" $percent]
  close $channel
  return $percent
}

proc save_picture {file} {
  global picture_width
  save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}
