source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl
source $::env(TOP_FLOW)/legalizer.tcl
source $::env(TOP_FLOW)/eco_common.tcl

# DETAILED ROUTING
# The router takes most of the memory, so it runs in a session of its own, without Liberty and parasitics, on the
# database of the edits, which holds their incremental global routes
if {[env_var_equals ECO_STEP route]} {
  read_db $::env(RESULTS_DIR)/6_eco_grt.odb
  # Every signal net loses its wires and is routed again from its guides. Top run 18's route kept the untouched
  # nets' wires, fixed without guides, and held 25 M2 shorts through five iterations.
  set rewired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO nets whose wires were removed: $rewired"
  # The flow's own router options
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force [file rootname $::env(ECO_ODB)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# LOAD
load_routed_top

# CHECKS
# The specification's limits: port registers within 50 ps of the mean register arrival at every corner, clock
# slew 60 ps at TT on the tree, data slew 320 ps at SS. The clock fixes aim inside them.
set ::port_skew_limit 50.0
set ::port_early_limit 35.0
set ::clock_slew_limit 60.0
set ::clock_slew_target 50.0
set ::slew_corner [expr {"typical" in $::env(CORNERS) ? "typical" : "slow"}]
if {$::slew_corner eq "slow"} {
  # Without the typical Liberty the slow corner stands in, with room for its slower edges
  set ::clock_slew_limit 70.0
  set ::clock_slew_target 60.0
}

# Ports whose paths the port budgets time, and the clock pins of the registers at their other end
proc port_registers {} {
  set inputs [get_ports {op_tvalid op_tdata[*] wt_tvalid wt_tdata[*] wt_tdest[*] desc_tvalid desc_tdata[*] res_credit \
    scan_in[*]}]
  set outputs [get_ports {op_tready wt_tready desc_tready res_valid res_data[*] res_tag[*] res_eos res_last scan_out[*]}]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells]} {
      dict set names [get_full_name $cells] 1
    }
  }
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $names [get_full_name [$pin instance]]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# {mean {corner ps}} and {pins {pin {corner offset ps}}} for the port registers against the mean of all registers
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach pin $::port_register_pins {
    set key [sta::find_pin $pin]
    if {![dict exists $pins $key]} {
      continue
    }
    dict set offsets $pin [dict map {corner time} [dict get $pins $key] {
      expr {($time - [dict get $means $corner]) * 1e12}
    }]
  }
  return [dict create mean [dict map {corner time} $means {expr {$time * 1e12}}] pins $offsets]
}

proc pin_slew {pin corner} {
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# Every pin of the clock network below the clk and pclk ports, down to the register and macro clock pins
proc clock_network_pins {} {
  set found {}
  set nets {}
  foreach port {clk pclk} {
    lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lappend found $iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ASYNC)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# {pin ps} of the clock network's pins over a slew at the slew corner; with sinks_only, the register, gate and
# macro clock pins alone, which the specification's limit covers
proc clock_slews_over {limit {sinks_only 0}} {
  set over {}
  foreach iterm [clock_network_pins] {
    if {$sinks_only && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [pin_slew $pin $::slew_corner]
    if {$slew > $limit} {
      dict set over [get_full_name $pin] $slew
    }
  }
  return $over
}

# One line a check: its figure and count at each corner
proc report_port_skew {label} {
  set offsets [port_offsets]
  foreach corner $::env(CORNERS) {
    set early 0.0
    set late 0.0
    set over 0
    dict for {pin corners} [dict get $offsets pins] {
      set offset [dict get $corners $corner]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $::port_skew_limit} {
        incr over
      }
    }
    puts [format "ECO %s port skew %s: %+.1f to %+.1f ps, %d of %d port registers over %.0f ps" $label $corner $early \
      $late $over [dict size [dict get $offsets pins]] $::port_skew_limit]
  }
}

proc report_checks_summary {label} {
  report_port_skew $label
  set slews [clock_slews_over $::clock_slew_limit]
  set worst [expr {[dict size $slews] ? [tcl::mathfunc::max {*}[dict values $slews]] : 0.0}]
  puts [format "ECO %s clock slew %s: %.1f ps worst, %d pins over %.0f ps" $label $::slew_corner $worst [dict size $slews] \
    $::clock_slew_limit]
  puts [format "ECO %s data slew: %d pins over their limit at some corner" $label [sta::max_slew_violation_count]]
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s slack %s: setup %.1f ps, hold %.1f ps" $label $corner [worst_slack max $corner] \
      [worst_slack min $corner]]
  }
}

set ::port_register_pins [port_registers]
report_checks_summary before

# SHIFT MODE HOLD ENDPOINTS
# In scan shift the APB bridge runs on clk behind the test clock mux, later than the core registers that feed it,
# and the functional constraints time those paths as pclk crossings without a hold check. An sta session of the
# shift mode on the routed netlist, one for each corner, lists the endpoints under the hold margin.
set ::shift_short {}
foreach corner {slow fast} {
  set ::env(ECO_SHIFT_LIBS) $::env([string toupper $corner]_LIB_FILES)
  set ::env(ECO_SHIFT_NETLIST) [file rootname $::env(ECO_ODB)].v
  set ::env(ECO_SHIFT_SPEF) [spef_file $corner]
  set ::env(ECO_SHIFT_SDC) $::env(CONSTRAINTS_DIR)/jmm_top.shift.sdc
  set ::env(ECO_SHIFT_OUT) $::env(RESULTS_DIR)/6_eco_shift_hold_$corner.txt
  set log $::env(LOG_DIR)/6_eco_shift_hold_$corner.log
  exec sta -no_init -exit $::env(TOP_FLOW)/eco_shift_hold.tcl > $log 2>@1
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[string match "ECO shift hold:*" $line]} {
      puts "$line ($corner)"
    }
  }
  close $stream
  set stream [open $::env(ECO_SHIFT_OUT)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line pin slack
    if {$pin eq ""} {
      continue
    }
    dict set ::shift_short $pin $corner $slack
  }
  close $stream
}

# Worst slack in ps of the paths into a pin under the flow's constraints, or inf where none is timed
proc pin_slack {pin side} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Endpoints that the functional repair leaves alone: no hold check there, or over 100 ps to spare
set ::shift_only {}
dict for {pin corners} $::shift_short {
  # Output ports are left to the chip's budget
  if {![llength [get_pins -quiet $pin]]} {
    continue
  }
  set func_hold [pin_slack $pin min]
  if {$func_hold eq "inf" || $func_hold > 100.0} {
    dict set ::shift_only $pin [list $corners [pin_slack $pin max]]
  }
}
puts "ECO shift hold: [dict size $::shift_short] endpoints short in shift, [dict size $::shift_only] of them not\
  held in the functional mode"

# EDIT SETUP
remove_fillers
set block [ord::get_db_block]
record_cells
# Nets that the edits change are estimated from placement, while the others keep their extracted parasitics.
# Global-route estimates can't serve here: repair_design then builds every net's tree from the router, which holds
# no routes of nets routed before this session (RSZ-0074 on top run 22's base).
est::set_parasitics_src placement
# Slack as extracted, which the line above must leave alone
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
set ::buffer_prefix eco_buffer_
set ::eco_count 0

# WIRE HELPERS
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc worst_setup_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Centre of the channel beside the west tile column at a height, or the core's west edge between tile rows
proc west_channel_x {y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [expr {[microns [$box xMax]] + 4.0}]
    }
  }
  return [expr {[microns [$core xMin]] + 2.0}]
}

# STREAM PORT DRIVERS
# The stream ports reach the first free rows in the channel beside the west tiles. Where no cell takes a port's
# wire there and setup is short, a BUFx6f at the pin's height does, and a weak buffer on a port's path that drives a
# long wire gets a BUFx6f beside it for that wire, which keeps the weak cell's delay for hold. In top run 21 (second
# ECO variant) a BUFx2 that hold repair had put in the channel for wt_tdata[155] drove 76 um to the register at the
# spine (45.6 fF, 557 ps of slew at the next input), and the path missed setup by 81.9 ps at SS while its hold had
# 174.6 ps to spare at FF. The pass runs before the edits and again after hold repair, on ports whose setup is short
# only: on top run 22 it buffered 448 wires of ports with over 100 ps to spare, hold repair then put HB4xp67 cells
# ahead of them, and their new nets in the crowded channels between the tile rows were routed over the tiles (25 um
# apart, 23.6 fF routed, 553 ps of slew at SS: op_tdata[81] -316.1 ps from +137.5 ps).
set ::long_wire 30.0
set ::port_setup_margin 60.0
set ::strong_buffers {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc stream_port_drivers {label} {
  set block [ord::get_db_block]
  set channel_buffers 0
  set wire_buffers 0
  foreach port [get_ports {op_tvalid op_tdata[*] wt_tvalid wt_tdata[*] wt_tdest[*] desc_tvalid desc_tdata[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set pin_box [$bterm getBBox]
    set channel_x [west_channel_x [$pin_box yCenter]]
    set near 0
    foreach load [input_loads $net] {
      lassign [db_location $load] x y
      if {[microns $x] < $channel_x + 10.0} {
        set near 1
      }
    }
    set port_setup [worst_setup_from $port]
    if {$port_setup >= $::port_setup_margin} {
      continue
    }
    if {!$near} {
      set loads {}
      foreach load [input_loads $net] {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      insert_at BUFx6f_ASAP7_75t_L $loads [expr {round($channel_x * [$block getDbUnitsPerMicron])}] [$pin_box yCenter]
      incr channel_buffers
      set net [$bterm getNet]
    }
    for {set step 0} {$step < 8} {incr step} {
      set loads [input_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![is_buffer $inst]} {
        break
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        break
      }
      set master [[$inst getMaster] getName]
      regexp {^([A-Za-z0-9]+)_} $master -> kind
      set extent [net_extent $net]
      if {$extent > $::long_wire && $kind ni $::strong_buffers} {
        set wire_loads {}
        foreach load [input_loads $net] {
          lappend wire_loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        lassign [$inst getLocation] x y
        insert_at BUFx6f_ASAP7_75t_L $wire_loads $x $y
        incr wire_buffers
        puts [format "ECO stream port %s (%s): %s %s drives %.1f um, BUFx6f added" [get_full_name $port] $label \
          [$inst getName] $master $extent]
        set net [output_net $inst]
      }
    }
  }
  puts "ECO stream ports ($label): $channel_buffers channel buffers, $wire_buffers wire buffers"
  legalize
}
stream_port_drivers "before the edits"

# CLOCK SLEW
# A clock net whose far loads see a slow edge first gets the largest driver of its kind. Where that is not enough,
# a buffer midway between the driver and those loads takes them over. Rounds repeat until no clock sink is over the
# target. Slow edges at the tree's own buffer inputs are left alone: mending them in top run 21 chained buffers that
# made port registers up to 99.8 ps late at SS.
for {set round 0} {$round < 6} {incr round} {
  set over [clock_slews_over $::clock_slew_target 1]
  set by_net {}
  dict for {name slew} $over {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend by_net [[$iterm getNet] getName] $name
  }
  set upsized 0
  set inserted 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    puts [format "ECO clock slew net %s: %s drives %d slow loads" $net_name $master [llength $loads]]
    if {[regexp {^(BUF|ICG)x[0-9a-z]+(_ASAP7_75t_[LRS]+)$} $master -> kind flavor]} {
      set largest [expr {$kind eq "BUF" ? "BUFx24$flavor" : "ICGx5$flavor"}]
      if {$master ne $largest} {
        replace_cell [$driver_inst getName] $largest
        incr upsized
        continue
      }
    }
    lassign [db_location $driver] driver_x driver_y
    lassign [mean_location $loads] x y
    insert_at BUFx12f_ASAP7_75t_L [get_pins $loads] [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
    incr inserted
  }
  puts "ECO clock slew round $round: [dict size $over] pins over $::clock_slew_target ps, $upsized drivers upsized,\
    $inserted buffers"
  if {!$upsized && !$inserted} {
    break
  }
  legalize
}

report_port_skew "after clock slew"

# PORT REGISTER CLOCKS
# Early port registers get BUFx24 buffers ahead of them, one chain for each leaf net's group, at the group's centre.
# A chain takes the group's latest register to about 10 ps before the mean at the slow corner, in steps of about
# 18 ps, so that none of the group turns late.
set ::delay_step 18.0
for {set round 0} {$round < 3} {incr round} {
  set offsets [dict get [port_offsets] pins]
  set groups {}
  dict for {pin corners} $offsets {
    if {[dict get $corners slow] < -$::port_early_limit} {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  set inserted 0
  dict for {net_name pins} $groups {
    set latest -inf
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {$name in $pins} {
        set latest [expr {max($latest, [dict get $offsets $name slow])}]
      }
    }
    set count [expr {min(3, max(1, int((-$latest - 10.0) / $::delay_step)))}]
    lassign [mean_location $pins] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_at BUFx24_ASAP7_75t_L [get_pins $pins] $x $y
      incr inserted
    }
  }
  puts "ECO port clocks round $round: [dict size $groups] early groups, $inserted delay buffers"
  if {!$inserted} {
    break
  }
  legalize
}

# Port registers still beyond the limit at some corner are listed: a late one can't be helped here
dict for {pin corners} [dict get [port_offsets] pins] {
  dict for {corner offset} $corners {
    if {abs($offset) > $::port_skew_limit} {
      puts [format "ECO port register %s at %s: %+.1f ps from the mean" $pin $corner $offset]
    }
  }
}

# SHIFT MODE HOLD
# Each endpoint that only the shift mode holds gets HB4xp67 cells ahead of it, about 34 ps each at FF and 63 ps at
# SS, enough for the hold margin at both corners, where its functional setup has room for them. The shift period
# leaves nanoseconds of setup on these paths.
set hold_cell_ps {slow 63.0 fast 34.0}
dict for {pin entry} $::shift_only {
  lassign $entry corners func_setup
  set count 1
  dict for {corner slack} $corners {
    set need [expr {($::env(HOLD_SLACK_MARGIN) - $slack) / [dict get $hold_cell_ps $corner]}]
    set count [expr {max($count, int(ceil($need)))}]
  }
  if {$count > 4 || ($func_setup ne "inf" && $func_setup < 70.0 * $count + 20.0)} {
    puts [format "ECO shift hold %s: %d cells needed, functional setup %s ps, left to the repair" $pin $count \
      $func_setup]
    continue
  }
  lassign [db_location [sta::sta_to_db_pin [get_pins $pin]]] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_at HB4xp67_ASAP7_75t_L [get_pins $pin] $x $y
  }
  puts "ECO shift hold $pin: $count hold cells ([join [dict values $corners] { }] ps in shift)"
}
legalize

# REPAIR
# The port budgets count from the mean arrival, which the clock edits moved, so the constraints are read again
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
set_propagated_clock [all_clocks]
repair_design_helper
# The incremental router holds no routes of nets that were routed before this session, and removing a buffer on
# one stops it (GRT-0703), so setup repair keeps every buffer
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose
# Hold repair's pass loop can stop early on its buffer counter, so a fresh one runs while slack is short
for {set round 0} {$round < 3 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# SLEW AFTER THE NEW ROUTE
# The stage routes every net again, and after top run 18's ECO 19 pins were over 320 ps at SS against 1 in the
# session, 10 of them behind hold cells. Slew and capacitance are repaired once more with twice the flow's margin.
# The nets from the input ports to their registers keep the flow's margin: their paths lie between the budgets'
# setup at SS and hold at FF, and buffering them for slew cost 10 ps of hold at FF that hold repair could not win
# back. Hold cells on those nets can break the limit itself, so a repair at the flow's margin comes first.
repair_design_helper
set port_nets [get_nets -quiet -of_objects [get_fanout -from [get_ports {op_* wt_* desc_* res_credit}] -flat]]
set_dont_touch $port_nets
set ::env(SLEW_MARGIN) [expr {2 * $::env(SLEW_MARGIN)}]
set ::env(CAP_MARGIN) [expr {2 * $::env(CAP_MARGIN)}]
repair_design_helper
unset_dont_touch $port_nets
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

legalize
stream_port_drivers "after the repairs"

# DATA SLEW LEFT
# repair_design leaves some nets over the limit, such as the test_mode net to twelve tiles (526 ps at a buffer
# input in top run 21, before and after the repair). Each pin still over its limit gets a BUFx12f midway between
# its net's driver and the slow loads, as the clock slew fix does; a slow driver output takes all its loads.
repair_slew_left ECO
check_placement -verbose

# GLOBAL ROUTING
set changed [unroute_changed_nets]
puts "ECO nets rerouted: [dict size $changed]"
global_route -end_incremental

# DETOURS
# The estimates follow placement, so a changed net whose global route runs far longer than its pins' extent is
# listed: its routed delay will be worse than the figures below
set detours [lsort -real -decreasing -index 2 [detoured_nets $changed]]
puts "ECO detoured nets: [llength $detours] of [dict size $changed]"
foreach entry [lrange $detours 0 29] {
  lassign $entry name extent guide_length
  set driver [[$block findNet $name] getFirstOutput]
  set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  puts [format "ECO detour %s (%s): pins %.1f um apart, global route %.1f um" $name $master $extent $guide_length]
}

# RESULT
# Figures on the extracted parasitics of the routed top, and placement estimates on the nets that the edits changed
report_checks_summary after
dict for {pin slew} [clock_slews_over $::clock_slew_limit] {
  puts [format "ECO clock slew pin %s: %.1f ps" $pin $slew]
}
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
