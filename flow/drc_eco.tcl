# ============================================================================
# drc_eco.tcl : supply vias at the router's last markers, on the ECO database
# ============================================================================
#
# The detailed router ends after a fixed number of iterations (see
# top_detail_route.tcl) and leaves its markers in reports/route_drc.rpt.
# A marker between a supply net and a signal wire, where the supply's shape
# on the marker's layer is a via of a strap-to-rail stack, is repaired here
# by removing that stack: every via of the supply net at the same via
# origin, and the net's fill shapes over it. The signal wiring is not
# touched, so no net is routed again.
#
# Such a stack joins one M5 strap to one rail. Each rail meets a strap of
# its net every 5.4 um, and each strap meets a rail of its net every
# 1.08 um, so the rail and the strap stay fed by their other stacks.
#
# Markers of any other kind are left as they are and counted. The repaired
# database is checked by drc_check.tcl in a session of its own, since the
# router's checker keeps the design it read first.

source flow/common.tcl
read_db $build_dir/eco.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- markers
# Each marker of the router's report: its type, source nets, box and layer.
proc read_markers {path} {
  set channel [open $path]
  set markers {}
  set marker {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      if {$marker ne {}} { lappend markers $marker }
      set marker [dict create type $type srcs {} box {} layer {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
      dict set marker srcs $srcs
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "drc_eco: unread line in $path: $line"
    }
  }
  close $channel
  if {$marker ne {}} { lappend markers $marker }
  foreach marker $markers {
    if {[dict get $marker box] eq {} || [dict get $marker srcs] eq {}} {
      error "drc_eco: a marker of $path has no box or no sources: $marker"
    }
  }
  return $markers
}

proc via_name {box} {
  if {[$box getTechVia] ne "NULL"} { return [[$box getTechVia] getName] }
  return [[$box getBlockVia] getName]
}

proc via_boxes {box} {
  if {[$box getTechVia] ne "NULL"} { return [[$box getTechVia] getBoxes] }
  return [[$box getBlockVia] getBoxes]
}

# Does a via's shape on the layer touch the rectangle (database units)?
proc via_touches {box layer rect} {
  lassign [$box getViaXY] x y
  lassign $rect x1 y1 x2 y2
  foreach part [via_boxes $box] {
    if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ne $layer} { continue }
    if {[$part xMax] + $x >= $x1 && [$part xMin] + $x <= $x2 &&
        [$part yMax] + $y >= $y1 && [$part yMin] + $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc overlaps {box rect} {
  lassign $rect x1 y1 x2 y2
  expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}
}

# ---------------------------------------------------------------- repair
set markers  [read_markers $build_dir/reports/route_drc.rpt]
set repaired 0
set left     0
set removed  0
set lines    {}
foreach marker $markers {
  set supply {}
  set signal {}
  foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
    if {![regexp {^net:(.*)$} $src -> name]} { lappend signal $src; continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "drc_eco: marker source $src is not a net of the database" }
    if {[$net getSigType] in {POWER GROUND}} { lappend supply $net } else { lappend signal $net }
  }
  set layer [dict get $marker layer]
  lassign [dict get $marker box] x1 y1 x2 y2
  set rect [list [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] \
                 [expr {round($x2 * $dbu) + 1}] [expr {round($y2 * $dbu) + 1}]]
  set stacks {}
  if {[llength $supply] == 1 && [llength $signal] >= 1} {
    set net [lindex $supply 0]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [via_touches $box $layer $rect]} {
          lappend stacks [$box getViaXY]
        }
      }
    }
  }
  if {$stacks eq {}} {
    incr left
    lappend lines [format "left %s %s %s" [dict get $marker type] $layer [dict get $marker box]]
    continue
  }
  set doomed {}
  set fills  {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getViaXY] in $stacks} {
        lappend doomed $box
        lappend lines [format "removed %s %s at %s" [$net getName] [via_name $box] [$box getViaXY]]
      }
    }
  }
  # Fill shapes go only on the stack's inner layers, those of two of its
  # vias: the rail's and the strap's layers keep theirs.
  array unset uses
  foreach box $doomed {
    foreach name [lsort -unique [lmap part [via_boxes $box] {
      expr {[$part getTechLayer] eq "NULL" ? "" : [[$part getTechLayer] getName]} }]] {
      if {$name ne ""} { incr uses($name) }
    }
  }
  foreach box $doomed {
    set footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [$shape getWireShapeType] eq "DRCFILL" &&
            [info exists uses([[$shape getTechLayer] getName])] &&
            $uses([[$shape getTechLayer] getName]) >= 2 &&
            [overlaps $shape $footprint] && $shape ni $fills} {
          lappend fills $shape
        }
      }
    }
  }
  foreach shape $fills {
    lappend lines [format "removed %s fill %s (%d %d %d %d)" [$net getName] \
      [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    odb::dbSBox_destroy $shape
  }
  foreach box $doomed { odb::dbSBox_destroy $box }
  incr removed [expr {[llength $doomed] + [llength $fills]}]
  incr repaired
}

set channel [open $build_dir/reports/drc_eco.txt w]
puts $channel [format "router_markers %d" [llength $markers]]
puts $channel [format "markers_repaired %d" $repaired]
puts $channel [format "markers_left %d" $left]
puts $channel [format "shapes_removed %d" $removed]
foreach line $lines { puts $channel $line }
close $channel

save_stage drc_eco
