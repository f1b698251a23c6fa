# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells at SS
# ============================================================================

yosys -import
source flow/settings.tcl

# ---------------------------------------------------------------- read
foreach lib [concat $cell_libs(slow) $sram_libs] {
  read_liberty -lib $lib
}

set rtl_files [list rtl/tne_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/tne_pkg.sv"} {
    lappend rtl_files $file
  }
}

set slang_args [list --threads $threads --top $design --ignore-assertions]
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Each stage register of the strip's tap chains stands at its own tap.
# Equal bits of the west and east chains (the replay time-out that both
# carry down) would otherwise merge into one flop, which then drove links
# at both ends of the strip: run 26's flat timing missed by 495.4 ps on
# link 0's time-out from a flop of the east chain's tap 6.
if {$design eq "tne_top"} {
  set stage_registers [tee -q -s result.string select -list {t:$dff} {n:$driver$u_tap*} %i]
  if {[llength $stage_registers] == 0} {
    error "no stage registers of the taps found to keep"
  }
  setattr -set keep 1 {t:$dff} {n:$driver$u_tap*} %i

  # The inbound controller copies each half's data and beat selects once
  # per 64-bit word, all from one decode, so that no select drives the whole
  # half: run 27 missed setup by 78.8 ps from one data select into the
  # write-data entries, and run 35 by 93.8 ps from the one beat select.
  # Equal copies would otherwise merge back into one flop.
  set select_copies [tee -q -s result.string select -list {t:$dff} {n:$driver$u_ibc.g_data_sel*} %i]
  if {[llength $select_copies] != 32} {
    error "[llength $select_copies] data and beat select copies of the inbound controller found to keep, not 32"
  }
  setattr -set keep 1 {t:$dff} {n:$driver$u_ibc.g_data_sel*} %i

  # The synchronized core reset reaches each unit of the strip through a
  # register of its own, placed with that unit: run 35's one reset net
  # reached the APB block at the west end 1.16 ns after its edge. Equal
  # copies would otherwise merge back into one flop.
  set reset_copies [tee -q -s result.string select -list {t:$dff} {n:$driver$u_core_rst_tree.*} %i]
  if {[llength $reset_copies] != 5} {
    error "[llength $reset_copies] copies of the core reset found to keep, not 5"
  }
  setattr -set keep 1 {t:$dff} {n:$driver$u_core_rst_tree.*} %i
}

# Every register that feeds a synchronizer's first stage stays a flop of
# its own. Run 27 merged m_axi_bready's register with the APB block's
# core_up_q, which both rise once after reset, so the synchronizer sampled
# the AXI port's register. The search walks back from the first stages'
# D inputs through logic to the nearest registers.
set crossing_sources {{t:$dff} {n:*stage1_q*} %i %ci1:+$dff[D] {t:$dff} %d %ci*:-$dff[D,EN,SRST,ARST,CLK] {t:$dff} %i}
set sources [tee -q -s result.string select -list {*}$crossing_sources]
if {[llength $sources] == 0} {
  error "no register feeds a synchronizer's first stage"
}
puts "crossing sources kept: [llength $sources]"
setattr -set keep 1 {*}$crossing_sources

# ---------------------------------------------------------------- generic
synth -flatten -top $design -run :fine
synth -top $design -run fine:check -noabc
chformal -remove

# Name every register bit after the RTL signal it holds, before mapping.
# A DFFHQN drives its wire through an inverter, so the name is lost later.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# ---------------------------------------------------------------- flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------- logic
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel

set liberty_args {}
foreach lib $cell_libs(slow) {
  lappend liberty_args -liberty $lib
}

setundef -zero
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# ---------------------------------------------------------------- clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[list $tie_hi_cell H] -locell {*}[list $tie_lo_cell L]
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ---------------------------------------------------------------- reports
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

proc count_cells {pattern} {
  return [llength [lsearch -all -inline -not [split [tee -q -s result.string select -list t:$pattern] "\n"] {}]]
}
set cells [count_cells *_ASAP7_75t_*]
set slvt  [count_cells *_ASAP7_75t_SL]
set flops [count_cells DFF*]
set channel [open $build_dir/reports/synth_cells.txt w]
puts $channel [format "cells        %d" $cells]
puts $channel [format "flops        %d" $flops]
puts $channel [format "slvt_cells   %d" $slvt]
puts $channel [format "slvt_pct     %.1f" [expr {100.0 * $slvt / $cells}]]
close $channel
if {100.0 * $slvt / $cells > $slvt_limit_pct} {
  error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of all, above $slvt_limit_pct%"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
