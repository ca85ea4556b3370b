# Clock arrival procedures, the same that the constraints read
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW)/floorplan_util.tcl

# Clock insertion inside the tile at one corner, midway between the earliest and the latest register, from
# the rising arcs of the tile view's clock pin
proc tile_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 30 "no ${kind}_clock_tree_path in $liberty"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc tile_insertions {} {
  return [dict create slow [tile_insertion $::env(TILE_LIB_SLOW)] fast [tile_insertion $::env(TILE_LIB_FAST)]]
}

# Arrival at a clock pin in ps at each corner
proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [dict map {corner time} [dict get $times clk] {expr {$time * 1e12}}]
}

# CLOCK SINKS
# {leaf net {corner ps}}: the mean arrival of the top flip-flops on each net that clocks them directly, and
# {tile {corner ps}}: the arrival at each tile's registers, its clock pin plus the tile's own insertion
proc leaf_arrivals {} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[lockup_latch $pin]} {
      continue
    }
    set net [$pin net]
    dict for {corner time} $corners {
      dict set sums $net $corner [expr {([dict exists $sums $net $corner] ? [dict get $sums $net $corner] : 0.0) + $time * 1e12}]
    }
    dict incr counts $net
  }
  return [dict map {net corners} $sums {dict map {corner sum} $corners {expr {$sum / [dict get $counts $net]}}}]
}

proc tile_arrivals {} {
  set insertion [tile_insertions]
  set found {}
  foreach inst [insts_of jmm_tile] {
    dict for {corner time} [pin_arrival "[$inst getName]/clk"] {
      dict set found $inst $corner [expr {$time + [dict get $insertion $corner]}]
    }
  }
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f to %.1f ps (%.1f)" $low $high [expr {$high - $low}]]
}

# Top registers against tile registers at each corner
proc report_tile_clock {} {
  lassign [::clock_arrival::measure clk] name pins means
  set registers {}
  set latches {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      if {[lockup_latch $pin]} {
        dict lappend latches $corner [expr {$time * 1e12}]
      } else {
        dict lappend registers $corner [expr {$time * 1e12}]
      }
    }
  }
  set tiles {}
  dict for {inst corners} [tile_arrivals] {
    dict for {corner time} $corners {
      dict lappend tiles $corner $time
    }
  }
  dict for {corner mean} $means {
    set tile_times [dict get $tiles $corner]
    set tile_mean [expr {[tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}]
    puts [format "TILE CLOCK %s: top registers %s mean %.1f, tile registers %s mean %.1f, tile mean - top mean %.1f ps" \
      $corner [spread [dict get $registers $corner]] [expr {$mean * 1e12}] [spread $tile_times] $tile_mean \
      [expr {$tile_mean - $mean * 1e12}]]
    if {[dict exists $latches $corner]} {
      puts [format "TILE CLOCK %s: lockup latches %s" $corner [spread [dict get $latches $corner]]]
    }
  }
}

# Arrival of the clock structure's cells at each corner, and the spread of the tile pins
proc report_clock_structure {} {
  ::clock_arrival::measure clk
  set block [ord::get_db_block]
  foreach prefix {clk_root clk_centre clk_split clk_row clk_spine clk_channel clk_tile} {
    set times {}
    foreach inst [$block getInsts] {
      if {[regexp "^${prefix}\[0-9\]*\$" [$inst getName]]} {
        dict for {corner time} [pin_arrival "[$inst getName]/Y"] {
          dict lappend times $corner $time
        }
      }
    }
    dict for {corner values} $times {
      puts [format "CLOCK STRUCTURE %s %s: %d cells, outputs %s" $prefix $corner [llength $values] [spread $values]]
    }
  }
  set pins {}
  foreach inst [insts_of jmm_tile] {
    dict for {corner time} [pin_arrival "[$inst getName]/clk"] {
      dict lappend pins $corner $time
    }
  }
  dict for {corner values} $pins {
    puts [format "CLOCK STRUCTURE tile pins %s: %s" $corner [spread $values]]
  }
}

# BALANCE
# The tree builder balances gated branches and the tiles' insertion only coarsely. The tree is walked from the
# root at the slow corner: a net whose sinks below are all early gets delay buffers ahead of all its loads, so that
# one chain high in the tree serves a whole branch, and the early sinks of a net with late ones get a buffer of
# their own. A tile counts with its own insertion, so its registers meet the top's. The scan lockup latches pass
# data on the low phase and set no target.
set ::clock_delay_count 0
# Parasitics of the balance: placement estimates after the tree, global routes after global routing, where each
# round's buffers are routed incrementally before the tree is timed again. The prefix names the delay buffers.
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics placement
}
if {![info exists ::clock_delay_prefix]} {
  set ::clock_delay_prefix clkdelay
}

# Puts count buffers in series between a net's driver and the given loads, all of them by default. A net takes
# its buffer's name with a suffix: insert_buffer numbers the nets it makes, and a net named like a cell broke the
# final netlist and its parasitics (top run 18). They stand at
# the driver, whose place is legal, and a group of registers split from their net gets its buffer at its centre.
proc delay_loads {net count cell {loads {}}} {
  set all [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    set loads $all
  }
  if {[llength $loads] == [llength $all]} {
    set driver [sta::sta_to_db_pin [lindex [sta::net_driver_pins $net] 0]]
    lassign [$driver getAvgXY] found x y
  } else {
    set x 0
    set y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / double([llength $loads])}]
      set y [expr {$y + $load_y / double([llength $loads])}]
    }
  }
  for {set step 0} {$step < $count} {incr step} {
    set name ${::clock_delay_prefix}_[incr ::clock_delay_count]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    set net [get_nets -of_objects [lindex $loads 0]]
  }
  return $count
}

# A lockup latch is told by its Liberty arcs, an enable-to-output arc and no clock-to-output arc
set ::latch_cells {}
proc lockup_latch {pin} {
  set cell [[get_cells -of_objects [get_pins $pin]] liberty_cell]
  set name [get_name $cell]
  if {![dict exists $::latch_cells $name]} {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      lappend roles [$arcs role]
    }
    dict set ::latch_cells $name [expr {"Latch En to Q" in $roles && "Reg Clk to Q" ni $roles}]
  }
  return [dict get $::latch_cells $name]
}

# Arrival of each clock sink at the slow corner, by pin name: top registers and tiles (with their insertion)
proc sink_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![lockup_latch $pin]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set insertion [dict get [tile_insertions] slow]
  foreach inst [insts_of jmm_tile] {
    set pin [get_pins "[$inst getName]/clk"]
    dict set found [get_full_name $pin] [expr {[dict get [pin_arrival $pin] slow] + $insertion}]
  }
  return $found
}

# Clock cells pass the tree on; every other load on a clock net is a sink
proc clock_cell {pin} {
  set cells [get_cells -of_objects $pin]
  if {![llength $cells] || [get_property $pin direction] ne "input"} {
    return 0
  }
  return [regexp {^(BUF|INV|ICG)} [get_property $cells ref_name]]
}

# Net driven by the clock cell of an input pin, empty when its output is open
proc output_net {pin} {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {![llength $outputs]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $outputs]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc latest_below {net arrivals} {
  if {![llength $net]} {
    return ""
  }
  set key [get_full_name $net]
  if {[dict exists $::clock_latest $key]} {
    return [dict get $::clock_latest $key]
  }
  set latest ""
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[clock_cell $pin]} {
      set below [latest_below [output_net $pin] $arrivals]
    } elseif {[dict exists $arrivals [get_full_name $pin]]} {
      set below [dict get $arrivals [get_full_name $pin]]
    } else {
      continue
    }
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  dict set ::clock_latest $key $latest
  return $latest
}

# Nets of the clock structure's trunk and row branches, as clock_structure.tcl names them
proc upper_net {net} {
  return [regexp {^clk_(root|centre|split[0-9]|row[0-9])_net$} [get_full_name $net]]
}

# Buffers for a need in ps: one per step, at most three in a round, so that the tree is timed again before more
proc delay_count {need step} {
  return [expr {min(3, max(1, int($need / $step)))}]
}

# Delay on the highest nets whose sinks are all early by more than the threshold, and on the early sinks of nets
# that also have late ones
proc balance_net {net arrivals target threshold step cell} {
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  # The trunk and the row branches take no delay, so that every tap stays alike; it goes below them
  if {[upper_net $net]} {
    set inserted 0
    foreach pin $loads {
      if {[clock_cell $pin]} {
        incr inserted [balance_net [output_net $pin] $arrivals $target $threshold $step $cell]
      }
    }
    return $inserted
  }
  set latest [latest_below $net $arrivals]
  if {$latest eq ""} {
    return 0
  }
  if {$target - $latest > $threshold} {
    return [delay_loads $net [delay_count [expr {$target - $latest}] $step] $cell $loads]
  }
  set inserted 0
  set early {}
  set early_latest ""
  foreach pin $loads {
    if {[clock_cell $pin]} {
      incr inserted [balance_net [output_net $pin] $arrivals $target $threshold $step $cell]
    } elseif {[dict exists $arrivals [get_full_name $pin]]} {
      set time [dict get $arrivals [get_full_name $pin]]
      if {$target - $time > $threshold} {
        lappend early $pin
        if {$early_latest eq "" || $time > $early_latest} {
          set early_latest $time
        }
      }
    }
  }
  if {[llength $early]} {
    incr inserted [delay_loads $net [delay_count [expr {$target - $early_latest}] $step] $cell $early]
  }
  return $inserted
}

# The target is the latest mean of a leaf net's registers or of a tile's registers
proc balance_target {} {
  set times [dict values [dict map {net corners} [leaf_arrivals] {dict get $corners slow}]]
  dict for {inst corners} [tile_arrivals] {
    lappend times [dict get $corners slow]
  }
  return [tcl::mathfunc::max {*}$times]
}

# Balances to the latest leaf, legalizing each round's buffers before the tree is timed again, so that the moves
# of legalization are seen and mended by the next round
proc balance_clock {threshold step cell rounds} {
  set target ""
  set root [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$::clock_parasitics
    set arrivals [sink_arrivals]
    set ::clock_latest {}
    if {$target eq ""} {
      set target [balance_target]
    }
    if {$::clock_parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    # A target above every sink's arrival, after routes changed, falls to the latest one
    set latest [latest_below $root $arrivals]
    if {$target - $latest > $threshold} {
      puts [format "Clock balance round %d: target %.1f ps falls to the latest sink at %.1f ps" $round $target $latest]
      set target $latest
    }
    set inserted [balance_net $root $arrivals $target $threshold $step $cell]
    puts [format "Clock balance round %d: target %.1f ps at the slow corner, %d delay buffers" $round $target $inserted]
    detailed_placement
    if {$::clock_parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    if {$inserted == 0} {
      break
    }
  }
}
