# ============================================================================
# tne_top.tcl : top-level scan chain faults that the shift check must report
# ============================================================================

set block [ord::get_db_block]

# The scan flop whose SI a net feeds, through port buffers
proc next_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  error "net [$net getName] feeds no scan input"
}

proc partition_pin {link pin} {
  set inst [[ord::get_db_block] findInst u_link$link]
  if {$inst eq "NULL"} {
    error "no partition u_link$link"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "u_link$link has no pin $pin"
  }
  return $iterm
}

# ---------------------------------------------------------------- own chain
# Chain 100 skips its first flop, so it is one flop short and inverted
set skipped [next_flop [[$block findBTerm {scan_in[100]}] getNet]]
set second  [next_flop [[$skipped findITerm QN] getNet]]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "fault: chain 100 bypasses [$skipped getName]"

# ---------------------------------------------------------------- open pass-through
# Link 2's scan input 6, chain 30 of the top, loses its net and floats
[partition_pin 2 {scan_in[6]}] disconnect
puts "fault: chain 30 opens at u_link2/scan_in\[6\]"

# ---------------------------------------------------------------- crossed pass-through
# Link 5's scan outputs 0 (lane 0 receive clock) and 5 (core clock) trade
# top-level ports, chains 60 and 65, which differ in length and clock
set first  [partition_pin 5 {scan_out[0]}]
set fifth  [partition_pin 5 {scan_out[5]}]
set first_net [$first getNet]
set fifth_net [$fifth getNet]
$first disconnect
$fifth disconnect
$first connect $fifth_net
$fifth connect $first_net
puts "fault: u_link5/scan_out\[0\] and scan_out\[5\] trade chains 60 and 65"

# ---------------------------------------------------------------- short
# A tie cell also drives the net of the port bit scan_out[97], so that net
# has two drivers
set port_net [[$block findBTerm {scan_out[97]}] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] fault_scan_tie]
[$tie findITerm L] connect $port_net
puts "fault: a tie cell also drives the net of scan_out\[97\]"
