# CLOCK BALANCE ON GLOBAL ROUTES
# The tree is balanced on placement estimates, where a long clock net is costed at its Steiner length on M5. Routed,
# the long nets of the weight skid buffer's gated trees run over the west tiles at about twice that length and
# arrive up to 180 ps after the mean (top runs 12 and 16). The balance runs again on the parasitics of the global
# routes, each round's buffers routed incrementally, and repair follows on the changed tree.
# An error inside the step shows its Tcl stack
if {[catch {
  source $::env(TOP_FLOW)/floorplan_util.tcl
  source $::env(TOP_FLOW)/legalizer.tcl
  # The tree builder's own rules come off the leaf trees, whose nets are short; the trunk and the row branches keep
  # theirs to the final layout
  set rules 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    if {[$rule getName] eq "clock_upper"} {
      incr kept
    } else {
      $net setNonDefaultRule NULL
      incr rules
    }
  }
  puts "Clock nets without their non-default rule: $rules, with the structure's rule: $kept"
  set ::clock_parasitics global_routing
  set ::clock_delay_prefix grtdelay
  source $::env(TOP_FLOW)/tile_clock.tcl
  estimate_parasitics -global_routing
  report_clock_structure
  report_tile_clock
  # Delay buffers only: after the trim's resizing on global routes the repair below stopped with EST-0104, with
  # and without the trim's bypass (top run 23 and the release 1.3 build), so the trim waits for the last ECO round
  balance_clock 6 18 BUFx24_ASAP7_75t_L 12
  estimate_parasitics -global_routing
  report_tile_clock

  # PORT BUDGETS
  # The balance moves the mean arrival that the port delays count from (by 111 ps in top run 17), so the
  # constraints are read again before repair
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
  estimate_parasitics -global_routing

  # REPAIR
  global_route -start_incremental
  repair_timing_helper
  for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
    repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_tile_clock
  report_worst_slack -max
  report_worst_slack -min

  # The guides were written before this step; the router follows the changed routes
  write_guides $::env(RESULTS_DIR)/route.guide
} message]} {
  puts $::errorInfo
  error $message
}
