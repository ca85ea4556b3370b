source $::env(TOP_FLOW)/floorplan_util.tcl
set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM clock pin joins the leaf net of the register tree whose buffer stands nearest to it
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaf_buffers [$driver getInst] [$driver getNet]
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

# PORT BUDGETS
# Port delays count from the mean clock arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
estimate_parasitics -placement

# TILE CLOCK BALANCE
source $::env(TOP_FLOW)/tile_clock.tcl
report_tile_clock
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tile_clock
report_worst_slack -max
report_worst_slack -min
report_tns
