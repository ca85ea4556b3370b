source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl
source $::env(TOP_FLOW)/legalizer.tcl
source $::env(TOP_FLOW)/eco_common.tcl

# CLOSING ECO ROUND
# The fifth round repairs setup, hold and slew on the fourth round's routed layout from its extraction, and makes
# no clock edit, since the fourth round's trim and delay chains are the last clock edits. Unlike the third and
# fourth rounds it puts no repeater on a detoured net after the repairs: in release 1.3's build the fourth round's
# repeater eco_final_repeater_024014 took all 111 loads of a select net behind u_operand_buffer.row_bank_q, with
# 164 ps of slew at SS at the far loads, and nothing timed it before the route, which then read -47.0 ps; an edit
# session of the third round's script without the trim on that layout repaired it to +1.2 ps and then, with a
# second repeater on the same net, ended at -17.2 ps. Here every net that the repairs leave keeps its extraction,
# detours included, and the repairs see them. Its detailed routing is the route step of eco.tcl.

# LOAD
load_routed_top

# TILE OUTPUT HOLD
# The tiles' early delays keep the further derate of the third and fourth rounds (eco_final.tcl says why)
set setup_margin $::env(ECO_SETUP_MARGIN)
set_timing_derate -early -cell_delay $::env(ECO_TILE_EARLY_DERATE) [get_cells g_tile*]

proc report_close {label margin} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO close %s slack %s: setup %.1f ps, hold %.1f ps" $label $corner [worst_slack max $corner] \
      [worst_slack min $corner]]
  }
  set short [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "ECO close %s: %d endpoints under %.1f ps of setup, %d pins over their slew limit" $label \
    [llength $short] $margin [sta::max_slew_violation_count]]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $margin
}
report_close before $setup_margin

# EDIT SETUP
# Nets that the repairs change are estimated from placement; the others keep their extraction
remove_fillers
set block [ord::get_db_block]
record_cells
est::set_parasitics_src placement
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]

# FANOUT SPLIT
# The fourth round's repeater eco_final_repeater_024014 drives 111 select inputs of the operand broadcast whose pins
# span 29.8 um, and its net routed 267.3 um of guides in the crowded spine. Placement estimates see neither the
# detour nor its slew at the far loads: the fifth round's first route repaired the path to 0.0 ps on estimates and
# read -55.0 ps routed, with 190.3 ps of slew at the far loads. A signal net of over 48 loads whose driver has less
# setup slack than the margin gets its loads split by quadrant around their median point, each quadrant behind a
# BUFx12f at its loads' centre, so that each net the router sees is a quarter of the size.
set ::buffer_prefix eco_close_split_
set ::eco_count 0
proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 49} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[sta::is_clock $driver_pin] || [get_property $driver_pin slack_max] >= $setup_margin} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 48} {
    continue
  }
  lappend split_nets [list $net $loads [get_property $driver_pin slack_max]]
}
foreach entry $split_nets {
  lassign $entry net loads slack
  set name [$net getName]
  set extent [net_extent $net]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [db_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set middle_x [median_of $xs]
  set middle_y [median_of $ys]
  set quadrants {}
  foreach iterm $loads x $xs y $ys {
    dict lappend quadrants [expr {$x < $middle_x}][expr {$y < $middle_y}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict for {quadrant pins} $quadrants {
    lassign [mean_location $pins] x y
    insert_at BUFx12f_ASAP7_75t_L [get_pins $pins] $x $y
  }
  puts [format "ECO close fanout split %s: %d loads over %.1f um, driver slack %.1f ps, %d buffers" $name \
    [llength $loads] $extent $slack [dict size $quadrants]]
}
puts "ECO close fanout split: [llength $split_nets] nets"

# REPAIR
# As in the third and fourth rounds: slew, then setup with the margin, then hold, and a buffer midway on each net
# still over its slew limit. Every buffer stays, since removing one on a routed net stops the incremental router.
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
legalize
set ::buffer_prefix eco_close_buffer_
set ::eco_count 0
repair_slew_left "ECO close" 1
check_placement -verbose

# GLOBAL ROUTING
set changed [unroute_changed_nets]
puts "ECO close nets rerouted: [dict size $changed]"
global_route -end_incremental

# DETOURS
# Reported only: a changed net whose global route runs over twice its pins' extent will time worse routed
set detours [detoured_nets $changed]
puts "ECO close detoured nets: [llength $detours] of [dict size $changed]"
foreach entry [lrange [lsort -real -decreasing -index 2 $detours] 0 29] {
  lassign $entry name extent guide_length
  puts [format "ECO close detour %s: pins %.1f um apart, global route %.1f um" $name $extent $guide_length]
}

# RESULT
report_close after $setup_margin
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
