set level [expr {[info exists ::env(SKEW_LEVEL)] ? $::env(SKEW_LEVEL) : "?"}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "?"}]

proc fail {message} {
  puts "CHECK clock_skew $::level $::corner FAIL: $message"
  exit 1
}

foreach name {SKEW_LEVEL SKEW_CORNER SKEW_TOP SKEW_TILE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {$level ni {jmm_tile jmm_top}} {
  fail "level $level is neither jmm_tile nor jmm_top"
}

# TARGETS
# The specification's targets hold at the slow corner; the fast corner is reported only
set level_target_ps 25.0
set cross_target_ps 40.0
set tree_fanout 32

# DESIGN
set load_level $level
set load_corner $corner
set load_top $::env(SKEW_TOP)
set load_tile $::env(SKEW_TILE)
source [file join [file dirname [info script]] flat_timing.load.tcl]

set ::clock_tree_built 1
# The top's functional scan exceptions are left out, as in the flow's read, since no data path is timed here and
# clock arrivals do not depend on them. With them, the arrival procedure below reads every register's clock tag as
# text listing all 45,000 SI pins of the flat design, about 0.1 s a tag, and the top's session timed out after an hour.
set ::flow_times_scan 1
if {[catch {read_sdc constraints/$level.func.sdc} message]} {
  fail "constraints/$level.func.sdc: $message"
}
set_propagated_clock [all_clocks]

# A clock port that still drives the registers itself has no tree to measure
set clock_port [find_driver clk]
set port_loads [load_count $clock_port]
if {$port_loads > $tree_fanout} {
  fail "the clk port drives $port_loads pins directly, so the database has no clock tree yet"
}

# ARRIVALS
# The latency of each register's active edge from the clk port, midway between early and
# late, from the arrival procedures that the SDC sources. Macros (SRAMs) are left out.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  fail "clk reaches no register"
}
set to_ps [expr {1e12}]
set arrivals {}
dict for {pin corners} [dict get $latencies clk] {
  if {![string match *_ASAP7_75t_* [get_name [[$pin instance] cell]]]} {
    continue
  }
  dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * $to_ps}]
}
if {![dict size $arrivals]} {
  fail "clk reaches no standard-cell register"
}

proc extremes {times} {
  set order [lsort -real -stride 2 -index 1 $times]
  puts "EARLIEST [lindex $order 0] [format %.1f [lindex $order 1]] LATEST [lindex $order end-1] [format %.1f [lindex $order end]]"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# LEVELS
set verdicts {}
proc judge {value target} {
  if {$::corner eq "slow" && $value > $target} {
    lappend ::verdicts FAIL
  }
}

extremes $arrivals
if {$level eq "jmm_tile"} {
  lassign [spread [dict values $arrivals]] low high skew
  judge $skew $level_target_ps
  set figures "registers [dict size $arrivals] insertion_min_ps $low insertion_max_ps $high skew_ps $skew"
} else {
  # Tile copies: the pin arrival is taken at the cells that the tile's clk net feeds inside it
  set top_times {}
  set pin_times {}
  set tile_insertion {}
  set tile_skews {}
  set all_times {}
  dict for {name time} $arrivals {
    lappend all_times $time
    set owner ""
    foreach tile $tiles {
      if {[string first "[get_full_name $tile]/" $name] == 0} {
        set owner [get_full_name $tile]
        break
      }
    }
    if {$owner eq ""} {
      lappend top_times $time
    } else {
      dict lappend tile_times $owner $time
    }
  }
  foreach tile $tiles {
    set name [get_full_name $tile]
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $name/clk] -filter "direction == input"] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising clk]} {
        lappend entry [expr {[lindex [dict values [dict get $rising clk]] 0] * $to_ps}]
      }
    }
    if {![llength $entry]} {
      fail "no clock arrival at the clock pin of $name"
    }
    if {![dict exists $tile_times $name]} {
      fail "clk reaches no register of $name"
    }
    set pin_time [tcl::mathfunc::min {*}$entry]
    lappend pin_times $pin_time
    lassign [spread [dict get $tile_times $name]] low high skew
    lappend tile_insertion [expr {$low - $pin_time}] [expr {$high - $pin_time}]
    lappend tile_skews $skew
    puts "TILE $name pin_ps [format %.1f $pin_time] insertion_min_ps [format %.1f [expr {$low - $pin_time}]]\
      insertion_max_ps [format %.1f [expr {$high - $pin_time}]] skew_ps $skew"
  }
  if {![llength $top_times]} {
    fail "clk reaches no register of the top's own"
  }
  lassign [spread $top_times] top_low top_high top_skew
  lassign [spread $pin_times] pin_low pin_high pin_spread
  lassign [spread $tile_insertion] tile_low tile_high
  set tile_skew [format %.1f [tcl::mathfunc::max {*}$tile_skews]]
  lassign [spread $all_times] all_low all_high cross_skew
  judge $top_skew $level_target_ps
  judge $tile_skew $level_target_ps
  judge $cross_skew $cross_target_ps
  set top_source [dict get $views jmm_top]
  set figures "top_skew_ps $top_skew tile_skew_ps $tile_skew cross_skew_ps $cross_skew\
    top_insertion_ps $top_low..$top_high tile_pin_ps $pin_low..$pin_high tile_insertion_ps $tile_low..$tile_high\
    registers [llength $all_times] top [file tail [lindex $top_source 1]] [lindex $top_source 0]"
}

# RESULT
if {$corner ne "slow"} {
  set verdict REPORT
} elseif {"FAIL" in $verdicts} {
  set verdict FAIL
} else {
  set verdict PASS
}
puts "CHECK clock_skew $level $corner $verdict $figures"
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
