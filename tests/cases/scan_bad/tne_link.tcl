# ============================================================================
# tne_link.tcl : scan chain faults that the shift check must report
# ============================================================================

set block [ord::get_db_block]

# The scan flop whose SI a net feeds, through port buffers
proc next_flop {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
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

# The flop at a position of a chain, counted from 1 at scan_in
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set flop [next_flop $net]
    set net  [[$flop findITerm QN] getNet]
  }
  return $flop
}

# ---------------------------------------------------------------- short link
# Chain 6 skips its first flop, so it is one flop short and inverted
set skipped [chain_flop 6 1]
set second  [chain_flop 6 2]
[$second findITerm SI] disconnect
[$second findITerm SI] connect [[$skipped findITerm SI] getNet]
puts "fault: chain 6 bypasses [$skipped getName]"

# ---------------------------------------------------------------- open link
# Flop 400 of chain 9 loses its scan input, which then floats
set opened [chain_flop 9 400]
[$opened findITerm SI] disconnect
puts "fault: chain 9 opens at the scan input of [$opened getName]"

# ---------------------------------------------------------------- wrong domain
# Flop 100 of chain 4 (transmit clock) and flop 100 of chain 8 (core clock)
# trade places. Both chains keep their length, so only the passes with one
# clock running can see it.
set transmit      [chain_flop 4 100]
set transmit_next [chain_flop 4 101]
set core          [chain_flop 8 100]
set core_next     [chain_flop 8 101]
set transmit_in   [[$transmit findITerm SI] getNet]
set core_in       [[$core findITerm SI] getNet]
foreach {flop net} [list $transmit $core_in $core $transmit_in \
                         $transmit_next [[$core findITerm QN] getNet] $core_next [[$transmit findITerm QN] getNet]] {
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $net
}
puts "fault: [$transmit getName] and [$core getName] trade chains 4 and 8"
