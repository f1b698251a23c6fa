# ============================================================================
# utilization.tcl : standard-cell area over free core area
# ============================================================================

# ---------------------------------------------------------------- targets
# The partition starts at the specification's 54%. Its outline is rounded
# up to 0.432 um in width and 0.54 um in height, which may lower the start
# by one such strip along each edge.
set start_pct  {tne_link 54.0}
set width_step  0.432
set height_step 0.54

set database $::env(UTILIZATION_DB)
set stage    [file rootname [file tail $database]]

proc result {item passed text} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

# ---------------------------------------------------------------- database
if {[catch {read_db $database} message]} {
  result $database/read 0 "not read: [lindex [split $message \n] 0]"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result $database/read 0 "holds no block"
  exit 1
}
set level [$block getName]
set item  $level/$stage

if {[info exists ::env(UTILIZATION_FAULTS)] && $::env(UTILIZATION_FAULTS) ne ""} {
  source $::env(UTILIZATION_FAULTS)
}

# ---------------------------------------------------------------- areas
# Fillers and decaps fill what is left, and taps are counted apart. Each
# macro counts only where it overlaps the core.
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc overlap {box} {
  global core dbu
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {max($dx, 0) * double(max($dy, 0)) / $dbu / $dbu}]
}

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set macros     0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [overlap [$inst getBBox]]}]
    incr macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isCore] && $type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]

puts [format "  %-22s %s" level $level]
puts [format "  %-22s %s" database $database]
puts [format "  %-22s %d" cells $cells]
puts [format "  %-22s %.1f" cell_area_um2 $cell_area]
puts [format "  %-22s %.1f" tap_area_um2 $tap_area]
puts [format "  %-22s %.1f" core_area_um2 $core_area]
puts [format "  %-22s %.1f (%d)" macro_area_um2 $macro_area $macros]
puts [format "  %-22s %.1f" free_area_um2 $free_area]

if {$cells == 0 || $free_area <= 0.0} {
  result $item/utilization 0 [format "not judged: %d cells on %.1f um2 of free core area" $cells $free_area]
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "  %-22s %.2f" utilization_pct $utilization]

# ---------------------------------------------------------------- verdict
# Before placement the figure is the starting utilization. After it, the
# figure is reported and must only fit the core.
set failed 0
if {$placed == 0 && [dict exists $start_pct $level]} {
  set wanted [dict get $start_pct $level]
  set core_w [expr {double([$core dx]) / $dbu}]
  set core_h [expr {double([$core dy]) / $dbu}]
  set lowest [expr {$wanted * (1.0 - ($width_step * $core_h + $height_step * $core_w) / $free_area)}]
  set passed [expr {$utilization >= $lowest - 0.005 && $utilization <= $wanted + 0.005}]
  result $item/utilization $passed [format "%.2f%% at the start, %.2f%% to %.2f%% wanted" $utilization $lowest $wanted]
} else {
  set passed [expr {$utilization <= 100.0}]
  set when [expr {$placed == 0 ? "before placement" : "placed"}]
  result $item/utilization $passed [format "%.2f%% %s, at most 100%%" $utilization $when]
}
exit [expr {$passed ? 0 : 1}]
