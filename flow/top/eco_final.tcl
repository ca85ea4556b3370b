source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl
source $::env(TOP_FLOW)/legalizer.tcl
source $::env(TOP_FLOW)/eco_common.tcl

# FINAL ECO ROUND
# The last rounds repair setup, hold and slew on the round before's routed layout from its extraction, with no
# port or shift edits, so that few nets change. Both also trim the clock and delay its early groups. Their detailed
# routing is the route step of eco.tcl.

# LOAD
# These rounds are given no sign-off extraction, so they read the flow's own extraction of the round before
load_routed_top

# TILE OUTPUT HOLD
# The top times the tiles by their Liberty views, whose clock-to-output arcs are earlier than the flat layout's
# paths: check-flat-timing on the second round's layout found hold -10.0 ps at SS from g_tile[10]'s psum_data[23]
# into u_reduce.g_column[4].u_column.capture_sum_q[107], where this session, on the same extraction, has
# +15.9 ps, a gap of 25.9 ps. The tiles' early delays get a further derate, so that hold repair leaves the paths
# that they launch the flow's margin above about 20 ps of that gap. Paths into the tiles and late delays keep
# their constraints, which the checks below confirm.
set setup_margin $::env(ECO_SETUP_MARGIN)
set tiles [get_cells g_tile*]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set capture_pins [get_fanout -from $tile_outputs -endpoints_only -flat]

proc worst_to {pins side} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc worst_from {pins side} {
  set paths [find_timing_paths -through $pins -to $::capture_pins -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set figures_before [list [worst_from $tile_outputs min] [worst_to $capture_pins max] [worst_to $tile_inputs max] \
  [worst_to $tile_inputs min]]
set_timing_derate -early -cell_delay $::env(ECO_TILE_EARLY_DERATE) $tiles
set figures_after [list [worst_from $tile_outputs min] [worst_to $capture_pins max] [worst_to $tile_inputs max] \
  [worst_to $tile_inputs min]]
lassign $figures_before hold_before
lassign $figures_after hold_after
puts [format "ECO final tile launched hold: %.1f ps, %.1f ps with the tiles' early derate %s" $hold_before \
  $hold_after $::env(ECO_TILE_EARLY_DERATE)]
if {$hold_before - $hold_after < 10.0} {
  error "the tiles' early derate moved the hold of the paths that they launch by [expr {$hold_before - $hold_after}] ps"
}
foreach label {"setup into the captures" "setup into the tiles" "hold into the tiles"} \
  before [lrange $figures_before 1 end] after [lrange $figures_after 1 end] {
  if {abs($before - $after) > 0.5} {
    error "the tiles' early derate moved $label from $before ps to $after ps"
  }
}

proc short_endpoints {margin} {
  return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

proc report_summary {label margin} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO final %s slack %s: setup %.1f ps, hold %.1f ps" $label $corner [worst_slack max $corner] \
      [worst_slack min $corner]]
  }
  puts [format "ECO final %s: %d endpoints under %.1f ps of setup, %d pins over their slew limit" $label \
    [short_endpoints $margin] $margin [sta::max_slew_violation_count]]
}
report_summary before $setup_margin
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $setup_margin

# EDIT SETUP
remove_fillers
set block [ord::get_db_block]
record_cells

# CLOCK TRIM
# The third and fourth rounds make the last clock edits, each on its extraction and ahead of its full route: the
# leaf drivers are resized until each group of sinks is within 2 ps of the median group. It runs before the repairs
# estimate any net, so that every clock net keeps its extracted wires while the trim measures.
if {[env_var_exists_and_non_empty ECO_CLOCK_TRIM]} {
  set ::clock_parasitics spef
  source $::env(TOP_FLOW)/clock_trim.tcl
  # The round loads the typical corner as well, which the tree stages do not, so the tile's insertion there comes
  # from the typical view among the corner's libraries. The trim itself measures at SS.
  rename tile_insertions tile_insertions_slow_fast
  proc tile_insertions {} {
    set insertions [tile_insertions_slow_fast]
    foreach lib $::env(TYPICAL_LIB_FILES) {
      if {[file tail $lib] eq "jmm_tile_typical.lib"} {
        dict set insertions typical [tile_insertion $lib]
      }
    }
    return $insertions
  }
  report_tile_clock
  trim_clock 2 6
  report_tile_clock
}
# Nets that the repairs change are estimated from placement; the others keep their extraction
est::set_parasitics_src placement
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]

# EARLY CLOCK GROUPS
# The trim moves a group by 11 ps at most. On release 1.3's routed base the gated branches under the weight skid
# and weight stage gates arrived up to 50 ps before the median group at SS, and the trim, measured there on the
# extraction, left the top's flip-flops at 76.5 ps from 80.8 ps. A group still earlier than the median group by
# more than 12 ps therefore gets a chain of BUFx24 at its sinks' centre, one buffer for each 18 ps it lacks,
# rounded to the nearest and three at most, as the port register clocks of the first rounds do. The chains' nets
# are estimated from placement, and the repairs below see their sinks' new arrivals. The spread measured right
# after the chains mixes the extraction with those estimates and is reported only: on the routed base it read
# 83.5 ps, the earliest group at 537.8 ps; the next round's trim reads the chains' routes extracted.
if {[env_var_exists_and_non_empty ECO_CLOCK_TRIM]} {
  # Both rounds make chains, so the names carry the round's variant
  set ::buffer_prefix eco_final_clock_delay_$::env(FLOW_VARIANT)_
  set ::eco_count 0
  set ::delay_step 18.0
  set arrivals [sink_arrivals]
  set groups [trim_groups $arrivals]
  set means [group_means $arrivals $groups]
  set target [median [dict values $means]]
  set chains 0
  set inserted 0
  dict for {inst time} $means {
    set count [expr {min(3, int(($target - $time) / $::delay_step + 0.5))}]
    if {$target - $time <= 12.0 || $count < 1} {
      continue
    }
    set names [dict get $groups $inst]
    lassign [mean_location $names] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_at BUFx24_ASAP7_75t_L [get_pins $names] $x $y
      incr inserted
    }
    incr chains
    puts [format "ECO final clock delay %s: %d sinks at %.1f ps, %.1f ps before the median group, %d buffers" \
      [$inst getName] [llength $names] $time [expr {$target - $time}] $count]
  }
  puts [format "ECO final clock delay: median group %.1f ps, %d early groups, %d buffers" $target $chains $inserted]
  legalize
  sta::find_timing_cmd 0
  set arrivals [sink_arrivals]
  trim_report "after the delay chains" $arrivals [trim_groups $arrivals]
  report_tile_clock
}

# REPAIR
# Slew first, since a slow edge is what most of the second round's misses hold; then setup with the margin, which
# the placement estimates of the changed nets need, and hold. The incremental router holds no routes of nets that
# were routed before the session, and removing a buffer on one stops it (GRT-0703), so every buffer stays.
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
legalize

# DATA SLEW LEFT
# repair_design sizes a net by its own estimate, so a net whose extracted route detours keeps its slow edge: on the
# second round's layout wire24333 (BUFx4) drove 49.3 fF over a detour to _42502_/B, 71 um away, with 425.0 ps of
# slew at SS. Each pin still over its limit gets a BUFx12f midway between its net's driver and the slow loads.
set ::buffer_prefix eco_final_buffer_
set ::eco_count 0
repair_slew_left "ECO final" 1
check_placement -verbose

# GLOBAL ROUTING
set changed [unroute_changed_nets]
puts "ECO final nets rerouted: [dict size $changed]"
global_route -end_incremental

# DETOURS
# A changed net whose global route runs over twice its pins' extent will time worse routed than estimated here
set detours [detoured_nets $changed]
puts "ECO final detoured nets: [llength $detours] of [dict size $changed]"
foreach entry [lrange [lsort -real -decreasing -index 2 $detours] 0 29] {
  lassign $entry name extent guide_length
  puts [format "ECO final detour %s: pins %.1f um apart, global route %.1f um" $name $extent $guide_length]
}

# DETOUR REPEATERS
# A changed net whose global route runs over 150 um around the tiles has a slow far end whatever drives it:
# net23780, 70.1 um between wire23788 (BUFx6f) and input167, routed 484.5 um through the channel below the tile
# row, since M6 and M7 over the western tiles are full; its load saw 458.4 ps at SS after the second round, and
# this round routed it on the same guides again. A BUFx12f goes to the point of the route farthest from both
# ends, near the middle of the detour, and takes the net's loads. Only the repeaters move in their legalization.
# Clock nets get none, since a repeater there moves every sink below it after the trim and the repairs: on
# release 1.2's third-round layout the trim rerouted clkdelay_265_net11947 (pins 93.8 um apart, global route
# 244.5 um), and a repeater on it took hold at FF from +11.4 ps to -52.3 ps.
set ::repeater_route 150.0
global_route -start_incremental
set repeaters {}
foreach entry $detours {
  lassign $entry name extent guide_length
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$guide_length < $::repeater_route || $driver eq "NULL"} {
    continue
  }
  if {[sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} {
    puts [format "ECO final detour %s: a clock net, no repeater" $name]
    continue
  }
  lassign [db_location $driver] driver_x driver_y
  set loads {}
  set load_x 0.0
  set load_y 0.0
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  foreach iterm $inputs {
    lassign [db_location $iterm] x y
    set load_x [expr {$load_x + $x / double([llength $inputs])}]
    set load_y [expr {$load_y + $y / double([llength $inputs])}]
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set best -1.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set reach [expr {min(abs($x - $driver_x) + abs($y - $driver_y), abs($x - $load_x) + abs($y - $load_y))}]
    if {$reach > $best} {
      set best $reach
      set at [list $x $y]
    }
  }
  set repeater eco_final_repeater_[llength $repeaters]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
    -location [list [microns [lindex $at 0]] [microns [lindex $at 1]]] -buffer_name $repeater -net_name ${repeater}_net
  # insert_buffer makes the name unique, so the repeater is found as the loads' new driver
  set repeater [[[[[lindex $inputs 0] getNet] getFirstOutput] getInst] getName]
  lappend repeaters $repeater
  puts [format "ECO final repeater %s on %s: global route %.1f um, at (%.1f, %.1f) um" $repeater $name $guide_length \
    [microns [lindex $at 0]] [microns [lindex $at 1]]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $repeaters && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
foreach repeater $repeaters {
  set inst [$block findInst $repeater]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    puts [format "ECO final repeater %s net %s: pins %.1f um apart, global route %.1f um" $repeater [$net getName] \
      [net_extent $net] [global_route_length $net]]
  }
}
check_placement -verbose

# RESULT
report_summary after $setup_margin
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $setup_margin
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
