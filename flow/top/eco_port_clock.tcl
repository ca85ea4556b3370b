source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl
source $::env(TOP_FLOW)/legalizer.tcl
source $::env(TOP_FLOW)/eco_common.tcl

# PORT CLOCK ECO ROUND
# The sixth round moves the clocks of late port registers earlier on the fifth round's routed layout, from its
# extraction, and repairs what that costs in setup, hold and slew. The specification's limit holds the registers
# on port paths within 50 ps of the mean register arrival at every corner. The first round's clock slew fix put two
# buffers ahead of the weight skid's clock gates west of the spine, and on the fifth round's layout 180 port
# registers of the weight skid arrived 60 to 67 ps after the mean at every corner on the flow's extraction
# (top run 26); the first four rounds' port fix moves early registers alone, and the trim moves a group by at most
# 11 ps. The edits are reconnections of clock pins inside the incremental route; a buffer that they leave without
# loads is deleted once the route has ended, since deleting a cell inside it stops the router. Its detailed
# routing is the route step of eco.tcl.

# LOAD
load_routed_top

# TILE OUTPUT HOLD
# As in the fifth round, the tiles' early delays keep the further derate of the third and fourth rounds
# (eco_final.tcl says why)
set setup_margin $::env(ECO_SETUP_MARGIN)
set_timing_derate -early -cell_delay $::env(ECO_TILE_EARLY_DERATE) [get_cells g_tile*]

# The clock measure of the trim, on the extraction
set ::clock_parasitics spef
source $::env(TOP_FLOW)/clock_trim.tcl
source $::env(TOP_FLOW)/port_clock.tcl

# The edits aim 5 ps inside the specification's port limit, for the route, and keep every register below an edit
# at most 35 ps before the mean, as the first rounds' port fix does. Clock pins stay under 50 ps of slew at TT,
# 10 ps inside the specification's 60 ps.
set ::port_skew_limit 50.0
set port_target 45.0
set port_early_limit 35.0
set ::clock_slew_target 50.0

proc report_round {label margin} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO port clock %s slack %s: setup %.1f ps, hold %.1f ps" $label $corner [worst_slack max $corner] \
      [worst_slack min $corner]]
  }
  set short [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "ECO port clock %s: %d endpoints under %.1f ps of setup, %d pins over their slew limit" $label \
    [llength $short] $margin [sta::max_slew_violation_count]]
  report_port_offsets $label $::port_register_pins
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max $margin
}
set ::port_register_pins [port_registers]
report_round before $setup_margin

# EDIT SETUP
# Nets that the edits change are estimated from placement; the others keep their extraction
remove_fillers
set block [ord::get_db_block]
record_cells
est::set_parasitics_src placement
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]

# CLOCK EDITS
# First the balance's delay buffers above late port registers go, then clock gates still late move up the tree
set bypassed [bypass_late_port_clocks $::port_register_pins $port_target $port_early_limit]
set emptied [hoist_late_port_gates $::port_register_pins $port_target $port_early_limit]
report_port_offsets "after the clock edits" $::port_register_pins
report_round "after the clock edits" $setup_margin

# REPAIR
# As in the fifth round: slew, then setup with the margin, then hold, and a buffer midway on each net still over its
# slew limit
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
legalize
set ::buffer_prefix eco_port_clock_buffer_
set ::eco_count 0
repair_slew_left "ECO port clock" 1
check_placement -verbose

# GLOBAL ROUTING
set changed [unroute_changed_nets]
puts "ECO port clock nets rerouted: [dict size $changed]"
global_route -end_incremental
delete_unloaded [concat $bypassed $emptied]

# DETOURS
# Reported only, as in the fifth round
set detours [detoured_nets $changed]
puts "ECO port clock detoured nets: [llength $detours] of [dict size $changed]"
foreach entry [lrange [lsort -real -decreasing -index 2 $detours] 0 29] {
  lassign $entry name extent guide_length
  puts [format "ECO port clock detour %s: pins %.1f um apart, global route %.1f um" $name $extent $guide_length]
}

# RESULT
report_round after $setup_margin
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
