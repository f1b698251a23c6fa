# ============================================================================
# slvt_faults.tcl : SLVT cells that slvt_share must count over its limit
# ============================================================================

# Every other LVT or RVT cell that has an SLVT twin takes it, which puts
# about half of all cells on SLVT.
set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells moved to SLVT"
