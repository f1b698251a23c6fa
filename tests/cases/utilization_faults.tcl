# ============================================================================
# utilization_faults.tcl : a core that the utilization check must reject
# ============================================================================

# The core shrinks by a tenth of its width and height about its centre, so
# a starting partition lies near 67% and a placed one may overfill.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set shrink_x [expr {[$core dx] / 20}]
set shrink_y [expr {[$core dy] / 20}]
$block setCoreArea [odb::Rect x [expr {[$core xMin] + $shrink_x}] [expr {[$core yMin] + $shrink_y}] \
                                 [expr {[$core xMax] - $shrink_x}] [expr {[$core yMax] - $shrink_y}]]
puts "fault: core shrunk to [expr {[$core dx] - 2 * $shrink_x}] x [expr {[$core dy] - 2 * $shrink_y}] dbu"
