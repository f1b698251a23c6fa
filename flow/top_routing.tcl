# ============================================================================
# top_routing.tcl : the top's global routing settings
# ============================================================================
# Sourced by the top's global and detailed route stages, which both route
# the whole top globally.

# ---------------------------------------------------------------- capacity
# M2 and M3 keep the platform's quarter for the detailed router's access to
# the cells' M1 pins. The strip holds no pin on M4 or M5 but the credit
# SRAM's and the top's own ports', and none on M6 or M7, so those layers
# hold back less. The hub's wiring across the strip is about 92% of what
# the strip carries with a quarter held back on M2 to M5 (2,129 nets cross
# x = 560 um after run 38's placement), and the credit SRAM blocks M1 to M4
# over 22.7 of the strip's 48.6 um in its middle. With the trunk's rule off
# as below, run 39's tree left 558, 222, 113, 126, 47, 40, 48 and 43
# overflowed routing cells after 5 to 40 extra iterations with 15% on M4
# and M5 and 10% on M6 and M7, all of them beside the SRAM (497 to 587 um);
# run 40's tree left 473, 164 and 12 after 5, 10 and 15 with 10% on M4 and
# M5 and 5% on M6 and M7.
proc top_layer_adjustments {} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M5 0.10
  set_global_routing_layer_adjustment M6-M7 0.05
}

# ---------------------------------------------------------------- trunk rule
# The global router keeps the core trunk on the clock layers (M5 to M7) by
# its clock layer range, and the detailed router draws it at the width and
# spacing of its non-default rule. The global router itself cannot carry
# the rule through its extra iterations: on run 39's tree the trunk's nets
# each stood at a usage of about 200 on routing cells with a capacity of
# 10 to 19, one net alone, after five rounds, so their overflow never
# cleared, and the router took the rule off one net after each 50 rounds
# (GRT-0273; runs 35, 38 and 39 never converged). The rule is therefore
# taken off the trunk for global routing and put back before the detailed
# route, which reads it from the database.
proc trunk_rule_off {} {
  set taken {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend taken [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  if {[llength $taken] == 0} {
    error "no net carries the trunk's non-default rule"
  }
  return $taken
}

proc trunk_rule_on {taken} {
  foreach item $taken {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  return [llength $taken]
}
