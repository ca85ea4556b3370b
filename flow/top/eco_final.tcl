source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl
source $::env(TOP_FLOW)/legalizer.tcl

# FINAL ECO ROUND
# The last round repairs setup, hold and slew on the second round's routed layout from its extraction, with no
# clock, port or shift edits, so that few nets change. Its detailed routing is the route step of eco.tcl.

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner \
    [file dirname $::env(ECO_ODB)]/6_final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
set_propagated_clock [all_clocks]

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

proc worst_slack {side corner} {
  return [expr {[sta::worst_slack_scene [lindex [sta::find_scenes $corner] 0] $side] * 1e12}]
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
set ::original {}
foreach inst [$block getInsts] {
  dict set ::original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Nets that the repairs change are estimated from placement; the others keep their extraction
est::set_parasitics_src placement
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]

# Cells as they were are locked, so that only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]
        && [dict get $::original $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
set ::eco_count 0
proc db_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set round 0} {$round < 3} {incr round} {
  set by_net {}
  foreach name [slew_violators] {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          dict lappend by_net [$net getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    } else {
      dict lappend by_net [$net getName] $name
    }
  }
  set inserted 0
  dict for {net_name loads} $by_net {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO final data slew net $net_name: no driving cell, left"
      continue
    }
    lassign [db_location $driver] driver_x driver_y
    set x 0.0
    set y 0.0
    set loads [lsort -unique $loads]
    foreach load $loads {
      lassign [db_location [sta::sta_to_db_pin [get_pins $load]]] load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
    set name eco_final_buffer_[incr ::eco_count]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $loads] \
      -location [list [microns [expr {($x + $driver_x) / 2}]] [microns [expr {($y + $driver_y) / 2}]]] \
      -buffer_name $name -net_name ${name}_net
    puts "ECO final data slew net $net_name: $name for [llength $loads] loads"
    incr inserted
  }
  puts "ECO final data slew round $round: [dict size $by_net] nets over their limit, $inserted buffers"
  if {!$inserted} {
    break
  }
  legalize
}
check_placement -verbose

# GLOBAL ROUTING
# Nets on new, resized or moved cells lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::original $name]
      && [dict get $::original $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO final nets rerouted: [dict size $changed]"
global_route -end_incremental

# DETOURS
# A changed net whose global route runs over twice its pins' extent will time worse routed than estimated here
proc net_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    + [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}
set detours {}
dict for {name net} $changed {
  set guide_length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guide_length [expr {$guide_length + [microns [expr {max([$box dx], [$box dy])}]]}]
  }
  set extent [net_extent $net]
  if {$guide_length > 2.0 * $extent + 30.0} {
    lappend detours [list $name $extent $guide_length]
  }
}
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
    set guide_length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set guide_length [expr {$guide_length + [microns [expr {max([$box dx], [$box dy])}]]}]
    }
    puts [format "ECO final repeater %s net %s: pins %.1f um apart, global route %.1f um" $repeater [$net getName] \
      [net_extent $net] $guide_length]
  }
}
check_placement -verbose

# RESULT
report_summary after $setup_margin
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $setup_margin
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
