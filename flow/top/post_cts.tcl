source $::env(TOP_FLOW)/floorplan_util.tcl
set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM clock pin joins the ungated leaf net of the register tree whose buffer stands nearest to it. A leaf is
# ungated when the buffers above it lead back to the clk port without passing a clock gate.
proc ungated {net} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  while {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $leaf_buffers [$driver getInst]] && [ungated $net]} {
    dict set leaf_buffers [$driver getInst] $net
  }
}
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  dict for {buffer net} $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "SRAM clock %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# CLOCK BALANCE
# BUFx24 delay buffers on the highest early nets until every branch, group of early registers and tile is within
# 6 ps of the latest leaf; resizing the leaf drivers then trims the overshoot of each buffer
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/clock_trim.tcl
report_clock_structure
report_tile_clock
balance_clock 6 18 BUFx24_ASAP7_75t_L 20
estimate_parasitics -placement
report_tile_clock
trim_clock 2 10
report_tile_clock

# BRIDGE TEST CLOCK
source $::env(TOP_FLOW)/bridge_clock.tcl
bridge_test_clock BUFx24_ASAP7_75t_L 20
detailed_placement

# PORT BUDGETS
# Port delays count from the mean clock arrival of the balanced tree, so the constraints are read again, once
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
estimate_parasitics -placement
report_tile_clock

# REPAIR
# The kit's HB delay cells, which the platform's xp pattern keeps from use, give hold repair more delay per cell.
# The APB paths need 300 ps of it, the clock uncertainty of pclk.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
# Hold repair stops when a pass shows no gain in its buffer count, and that count restarts within a pass, so a
# run could end with the APB bridge's scan inputs 150 ps short of their 300 ps or with them repaired, from the
# same inputs (top runs 15 to 17). A fresh hold repair, three at most, takes up what is left.
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tile_clock
report_worst_slack -max
report_worst_slack -min
report_tns
