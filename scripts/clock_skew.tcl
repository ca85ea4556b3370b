set level [expr {[info exists ::env(SKEW_LEVEL)] ? $::env(SKEW_LEVEL) : "?"}]
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "?"}]
set started [clock milliseconds]

proc elapsed {} {
  return [format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc fail {message} {
  puts "SESSION $::level $::corner [elapsed] s"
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
# The specification's targets hold at the slow corner, and the typical and fast corners are reported only.
# They cover flip-flops alone. Lockup latches sit where trees are not balanced for shift, so their arrivals are
# reported and their timing is left to sign-off's shift mode.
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

# REGISTER KINDS
# A cell's kind comes from its Liberty arcs: a clock-to-output arc makes a flip-flop, an enable-to-output arc a
# latch, and a memory is a macro. A sink of any other kind stops the check, since dropping it would hide it
# from the targets.
proc cell_kind {cell} {
  if {[get_property $cell is_memory]} {
    return macro
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    lappend roles [$arcs role]
  }
  set edge_triggered [expr {"Reg Clk to Q" in $roles}]
  set level_sensitive [expr {"Latch En to Q" in $roles}]
  if {$edge_triggered && !$level_sensitive} {
    return flip_flop
  }
  if {$level_sensitive && !$edge_triggered} {
    return latch
  }
  return unknown
}

# ARRIVALS
# The latency of each register's active edge from the clk port, midway between early and late, from the arrival
# procedures that the SDC sources. For a latch this is its opening edge. The sinks of other clocks (the bridge's
# pclk in the functional mode) are classified and counted but not measured.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  fail "clk reaches no register"
}
set to_ps [expr {1e12}]
set kinds {}
set arrivals [dict create flip_flop {} latch {}]
set latch_pins {}
set unknown {}
dict for {clock sinks} $latencies {
  set cell_counts {}
  dict for {pin corners} $sinks {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
      fail "[get_full_name $pin] has no Liberty cell"
    }
    set cell_name [get_name $cell]
    if {![dict exists $kinds $cell_name]} {
      dict set kinds $cell_name [cell_kind $cell]
    }
    set kind [dict get $kinds $cell_name]
    dict incr cell_counts $cell_name
    if {$kind eq "unknown"} {
      lappend unknown [get_full_name $pin]
    } elseif {$clock eq "clk" && $kind ne "macro"} {
      dict set arrivals $kind [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * $to_ps}]
      if {$kind eq "latch"} {
        dict set latch_pins [get_full_name $pin] $pin
      }
    }
  }
  set inventory {}
  foreach kind {flip_flop latch macro unknown} {
    set cells {}
    dict for {cell_name count} $cell_counts {
      if {[dict get $kinds $cell_name] eq $kind} {
        lappend cells $cell_name:$count
      }
    }
    lappend inventory $kind [expr {[llength $cells] ? [join [lsort $cells] ,] : "none"}]
  }
  puts "SINKS $clock $inventory"
}
if {[llength $unknown]} {
  fail "[llength $unknown] clock sinks are neither flip-flops nor latches in the Liberty views, for example\
    [lrange $unknown 0 2]"
}
set flops [dict get $arrivals flip_flop]
set latches [dict get $arrivals latch]
if {![dict size $flops]} {
  fail "clk reaches no standard-cell flip-flop"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# {pin ps ...} to its count, range, skew, the range of its middle 98% and the earliest and latest pins
proc group {times} {
  set order [lsort -real -stride 2 -index 1 $times]
  set values [lsort -real [dict values $times]]
  set last [expr {[llength $values] - 1}]
  lassign [spread [lrange $values [expr {$last / 100}] [expr {$last - $last / 100}]]] middle_low middle_high
  lassign [spread $values] low high skew
  return "flip_flops [dict size $times] arrival_ps $low..$high skew_ps $skew middle_98_percent_ps\
    $middle_low..$middle_high earliest [lindex $order 0] latest [lindex $order end-1]"
}

# VERDICT
set verdicts {}
proc judge {name value target} {
  if {$::corner ne "slow"} {
    set verdict REPORT
  } elseif {$value > $target} {
    set verdict FAIL
  } else {
    set verdict PASS
  }
  lappend ::verdicts $verdict
  puts "TARGET $name $value limit $target $verdict"
}

# CHAIN NEIGHBOURS
# Back from a latch's data pin and on from its output, through buffers and inverters alone, to the clock pins of
# the registers that launch into it and capture from it. A port or another cell ends the walk.
proc arc_pin {pin direction roles} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set edges [expr {$direction eq "in" ? [$vertex in_edge_iterator] : [$vertex out_edge_iterator]}]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in $roles} {
      lappend found [expr {$direction eq "in" ? [$edge from_pin] : [$edge to_pin]}]
    }
  }
  $edges finish
  return $found
}

proc repeater {pin} {
  set cell [[$pin instance] liberty_cell]
  return [expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc launching_register {data_pin} {
  set pin $data_pin
  for {set step 0} {$step < 100} {incr step} {
    set driver [lindex [arc_pin $pin in wire] 0]
    if {$driver eq ""} {
      return "none"
    }
    if {[$driver is_top_level_port]} {
      return "port [get_full_name $driver]"
    }
    set clock_pin [lindex [arc_pin $driver in {{Reg Clk to Q} {Latch En to Q}}] 0]
    if {$clock_pin ne ""} {
      return [get_full_name $clock_pin]
    }
    if {![repeater $driver]} {
      return "cell [get_full_name [$driver instance]]"
    }
    set pin [lindex [arc_pin $driver in combinational] 0]
  }
  return "none"
}

proc capturing_registers {output_pin} {
  set found {}
  set front [list $output_pin]
  for {set step 0} {$step < 100 && [llength $front]} {incr step} {
    set next {}
    foreach pin $front {
      foreach load [arc_pin $pin out wire] {
        set clock_pin [lindex [arc_pin $load in setup] 0]
        if {[$load is_top_level_port]} {
          lappend found "port [get_full_name $load]"
        } elseif {$clock_pin ne ""} {
          lappend found [get_full_name $clock_pin]
        } elseif {[repeater $load]} {
          lappend next {*}[arc_pin $load out combinational]
        } else {
          lappend found "cell [get_full_name [$load instance]]"
        }
      }
    }
    set front $next
  }
  return $found
}

# The latch's arrival less its neighbour's, or the reason there is none
proc after_neighbour {time neighbour} {
  if {[dict exists $::flops $neighbour]} {
    return [format %+.1f [expr {$time - [dict get $::flops $neighbour]}]]
  }
  return "n/a"
}

# LATCHES
# Each lockup latch against the flip-flops it sits between; a neighbour on another clock (the bridge's pclk in the
# functional mode) or a port has no arrival to compare.
set latch_offsets {}
foreach name [lsort [dict keys $latches]] {
  set time [dict get $latches $name]
  set instance [[dict get $latch_pins $name] instance]
  set launch none
  set captures {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[llength [arc_pin $pin in setup]]} {
      set launch [launching_register $pin]
    }
    if {[llength [arc_pin $pin in {{Latch En to Q}}]]} {
      lappend captures {*}[capturing_registers $pin]
    }
  }
  $pins finish
  if {![llength $captures]} {
    set captures none
  }
  set capture [lindex $captures 0]
  set launch_offset [after_neighbour $time $launch]
  set capture_offset [after_neighbour $time $capture]
  foreach value [list $launch_offset $capture_offset] {
    if {$value ne "n/a"} {
      lappend latch_offsets $value
    }
  }
  set line "LATCH $name [get_name [$instance liberty_cell]] arrival_ps [format %.1f $time]\
    after_launch_ps $launch_offset launch {$launch} after_capture_ps $capture_offset capture {$capture}"
  if {[llength $captures] > 1} {
    append line " and [expr {[llength $captures] - 1}] more"
  }
  puts $line
}
if {[dict size $latches]} {
  lassign [spread [dict values $latches]] latch_low latch_high
  set latch_figures "latch_arrival_ps $latch_low..$latch_high"
  if {[llength $latch_offsets]} {
    lassign [spread $latch_offsets] offset_low offset_high
    append latch_figures " latch_after_flip_flop_ps $offset_low..$offset_high"
  }
} else {
  set latch_figures "latch_arrival_ps none"
}

# LEVELS
if {$level eq "jmm_tile"} {
  puts "TILE jmm_tile [group $flops]"
  lassign [spread [dict values $flops]] low high skew
  judge tile_skew_ps $skew $level_target_ps
  set figures "tile_skew_ps $skew insertion_min_ps $low insertion_max_ps $high $latch_figures\
    flip_flops [dict size $flops] latches [dict size $latches]"
} else {
  # Tile copies: the pin arrival is taken at the cells that the tile's clk net feeds inside it
  set top_times {}
  set tile_times {}
  dict for {name time} $flops {
    set owner ""
    foreach tile $tiles {
      if {[string first "[get_full_name $tile]/" $name] == 0} {
        set owner [get_full_name $tile]
        break
      }
    }
    if {$owner eq ""} {
      dict set top_times $name $time
    } else {
      dict set tile_times $owner $name $time
    }
  }
  if {![dict size $top_times]} {
    fail "clk reaches no flip-flop of the top's own"
  }
  puts "TOP [group $top_times]"

  set pin_times {}
  set tile_insertion {}
  set tile_skews {}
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
      fail "clk reaches no flip-flop of $name"
    }
    set pin_time [tcl::mathfunc::min {*}$entry]
    lappend pin_times $pin_time
    lassign [spread [dict values [dict get $tile_times $name]]] low high skew
    lappend tile_insertion [expr {$low - $pin_time}] [expr {$high - $pin_time}]
    lappend tile_skews $skew
    puts "TILE $name pin_ps [format %.1f $pin_time] insertion_min_ps [format %.1f [expr {$low - $pin_time}]]\
      insertion_max_ps [format %.1f [expr {$high - $pin_time}]] arrival_ps $low..$high skew_ps $skew"
  }

  # Across the levels: every flip-flop of the top and of the sixteen tiles, the tiles' clocked early by their insertion
  puts "CROSS [group $flops]"

  lassign [spread [dict values $top_times]] top_low top_high top_skew
  lassign [spread $pin_times] pin_low pin_high
  lassign [spread $tile_insertion] tile_low tile_high
  set tile_skew [format %.1f [tcl::mathfunc::max {*}$tile_skews]]
  lassign [spread [dict values $flops]] all_low all_high cross_skew
  judge top_skew_ps $top_skew $level_target_ps
  judge tile_skew_ps $tile_skew $level_target_ps
  judge cross_skew_ps $cross_skew $cross_target_ps
  set top_source [dict get $views jmm_top]
  set figures "top_skew_ps $top_skew tile_skew_ps $tile_skew cross_skew_ps $cross_skew $latch_figures\
    top_arrival_ps $top_low..$top_high tile_pin_ps $pin_low..$pin_high tile_insertion_ps $tile_low..$tile_high\
    flip_flops [dict size $flops] top_flip_flops [dict size $top_times] latches [dict size $latches]\
    top [file tail [lindex $top_source 1]] [lindex $top_source 0]"
}

# RESULT
if {$corner ne "slow"} {
  set verdict REPORT
} elseif {"FAIL" in $verdicts} {
  set verdict FAIL
} else {
  set verdict PASS
}
puts "SESSION $level $corner [elapsed] s"
puts "CHECK clock_skew $level $corner $verdict $figures"
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
