# ============================================================================
# top_route_prep.tcl : the top's own changes ahead of detailed routing
# ============================================================================
# Sourced by top_detail_route.tcl once the global route is open. Run 20's
# detailed route ended with 281 markers after twelve iterations, and two
# causes account for all but a few of them:
#
# - 213 rect-only, spacing and short markers on M2, M4 and M5 sat on the
#   core trunk's nets, where a wire of double width meets a via or a pin of
#   single width. The trunk's rule now widens no layer (top_cts.tcl), and
#   the port net core_clk, whose pin sits between two data ports, takes no
#   rule.
# - 65 short, spacing and end-of-line markers on M5 sat under the
#   partitions' PHY pins, which stand on every M5 track of the partition's
#   south edge. Where a VDD strap of the PHY band lies under such a pin, it
#   runs up to the M6 strap at the partition's edge, and the pin's wire has
#   no room to leave its column. Those straps end above their last rail
#   instead: they keep their rail vias, and the M6 strap is still fed by
#   the other straps of the band.

# ---------------------------------------------------------------- trunk rule
proc prep_trunk_rule {} {
  set net [[ord::get_db_block] findNet core_clk]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    return 0
  }
  $net setNonDefaultRule NULL
  return 1
}

# ---------------------------------------------------------------- PHY band
# The M5 pins of each partition's south edge, as x spans in the top
proc prep_south_pins {inst} {
  set box   [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M5"} continue
        if {[$shape yMin] != 0} continue
        lappend spans [list [expr {[$box xMin] + [$shape xMin]}] \
                            [expr {[$box xMin] + [$shape xMax]}]]
      }
    }
  }
  return $spans
}

proc prep_band_straps {net_name} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m5    [$tech findLayer M5]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {round(0.2 * $dbu)}]
  # A strap that ends this close under the edge leaves a pin's wire no
  # room for its via to M4 (the VDD straps end 0.096 um under it; the VSS
  # straps end 0.423 um under it and left no marker in run 20).
  set room  [expr {round(0.3 * $dbu)}]
  set net   [$block findNet $net_name]

  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend parts $inst
    }
  }

  set trimmed 0
  foreach inst $parts {
    set ibox  [$inst getBBox]
    set spans [prep_south_pins $inst]
    # The band's top rail: the highest row edge under the partition
    set rail_top 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMax] <= [$ibox xMin] || [$rbox xMin] >= [$ibox xMax]} continue
      if {[$rbox yMax] <= [$ibox yMin] && [$rbox yMax] > $rail_top} {
        set rail_top [$rbox yMax]
      }
    }
    foreach swire [$net getSWires] {
      set strap_boxes {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        if {[$sbox getTechLayer] ne $m5} continue
        if {[$sbox yMax] < [$ibox yMin] - $room || [$sbox yMax] > [$ibox yMin]} continue
        if {[$sbox xMax] < [$ibox xMin] || [$sbox xMin] > [$ibox xMax]} continue
        set hit 0
        foreach span $spans {
          if {[lindex $span 1] + $gap > [$sbox xMin] && [lindex $span 0] - $gap < [$sbox xMax]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          lappend strap_boxes $sbox
        }
      }
      foreach sbox $strap_boxes {
        set x0 [$sbox xMin]
        set x1 [$sbox xMax]
        set y0 [$sbox yMin]
        set y2 [$sbox yMax]
        # The strap keeps its via on the top rail, then ends. Only the vias
        # on the cut part go: the same column holds the strip's via stacks,
        # whose loss cut 1,000 shapes off the grid in run 26.
        set y1 [expr {$rail_top + $gap}]
        foreach via [$swire getWires] {
          if {![$via isVia]} continue
          if {[$via xMin] < $x0 || [$via xMax] > $x1} continue
          if {[$via yMin] < $y1 || [$via yMax] > $y2} continue
          odb::dbSBox_destroy $via
        }
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
        incr trimmed
      }
    }
  }
  return $trimmed
}
