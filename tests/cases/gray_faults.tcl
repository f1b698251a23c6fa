# ============================================================================
# gray_faults.tcl : a Gray pointer bit that gray_report must find too late
# ============================================================================

# One first synchronizer stage moved to the far corner of the die, so its
# bit alone crosses the partition
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match *gray_sync.stage1_q* [$inst getName]]} {
    set box [$inst getBBox]
    set x [expr {[$box xMin] < ([$die xMin] + [$die xMax]) / 2 ? [$die xMax] - 2000 : [$die xMin] + 2000}]
    set y [expr {[$box yMin] < ([$die yMin] + [$die yMax]) / 2 ? [$die yMax] - 2000 : [$die yMin] + 2000}]
    $inst setLocation $x $y
    break
  }
}
