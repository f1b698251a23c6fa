# ============================================================================
# drc_check.tcl : the router's checker around each marker, after drc_eco
# ============================================================================
#
# Reads the database that drc_eco.tcl wrote, in a session of its own, and
# runs the detailed router's rule checker on a window around each marker of
# reports/route_drc.rpt. The counts are added to reports/drc_eco.txt and the
# checker's markers are written to reports/drc_check.rpt. A marker's window
# that cannot be checked stops the stage.

source flow/common.tcl
read_db $build_dir/drc_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  1.0

set channel [open $build_dir/reports/route_drc.rpt]
set boxes [regexp -all -inline -line \
  {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer} [read $channel]]
close $channel

set found  0
set lines  {}
set merged [open $build_dir/reports/drc_check.rpt w]
foreach {- x1 y1 x2 y2} $boxes {
  set window [list [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
                   [expr {round(($x2 + $halo) * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}]]
  set part $build_dir/reports/drc_check.part
  file delete -force $part
  drt::check_drc -box $window -output_file $part
  if {![file exists $part]} { error "drc_check: the checker wrote no report for $window" }
  set channel [open $part]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type} $text]
  incr found $count
  lappend lines [format "window %.3f %.3f %.3f %.3f violations %d" \
    [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] $count]
  puts -nonewline $merged $text
  file delete -force $part
}
close $merged

set channel [open $build_dir/reports/drc_eco.txt a]
puts $channel [format "windows_checked %d" [expr {[llength $boxes] / 5}]]
puts $channel [format "violations_after %d" $found]
foreach line $lines { puts $channel $line }
close $channel
