source $::env(TOP_FLOW)/tile_clock.tcl

# CLOCK TRIM
# Delay buffers move a branch in steps of about 24 ps at the slow corner, which leaves the groups of sinks up to
# half a step apart. A group is the registers on one leaf net, or one tile with its own insertion. The trim then
# resizes the buffer that drives each group. The ladder runs from the fastest leaf driver to the slowest, with
# each size's mean change in arrival against a BUFx24 on leaf nets of 5 to 40 registers (top run 23, placement
# estimates): BUFx24 loads its parent net with a large input, so BUFx12f is 8.9 ps faster. BUFx2 stays out, for
# its slew, and sizes slower than BUFx24 are kept for groups of 40 registers or fewer. Each round every group
# further than the tolerance from the median group moves one size along the ladder, and the tree is timed again
# before the next round, since siblings on one parent net move each other. On placement estimates a group that
# is late by more than half a delay step and ends in a delay buffer that feeds it alone loses that buffer first.
set ::trim_ladder {BUFx12f BUFx16f BUFx6f BUFx10 BUFx4f BUFx12 BUFx8 BUFx24 BUFx5 BUFx3 BUFx4}
set ::trim_change {-8.9 -6.4 -5.1 -4.3 -2.6 -2.4 -0.8 0.0 2.0 4.5 11.4}

# Sink pins of each group, by the instance that drives them
proc trim_groups {arrivals} {
  set groups {}
  foreach name [dict keys $arrivals] {
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [$driver getInst] $name
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_means {arrivals groups} {
  return [dict map {inst names} $groups {mean [lmap name $names {dict get $arrivals $name}]}]
}

proc trim_report {label arrivals groups} {
  puts [format "CLOCK TRIM %s: %d groups, sinks %s, group means %s" $label [dict size $groups] \
    [spread [dict values $arrivals]] [spread [dict values [group_means $arrivals $groups]]]]
}

# Ladder position of a driver that drives sinks alone, beside the tree builder's dummy loads; -1 for a clock gate,
# a cell off the ladder or a buffer that also drives the tree below it, which a resize would move with everything
# under it
proc trim_size {inst} {
  set index [lsearch $::trim_ladder [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]]
  if {$index < 0} {
    return -1
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]] && ![dummy_load $load]} {
      return -1
    }
  }
  return $index
}

# The tree builder's dummy loads are inverters whose output drives nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A delay buffer of the balance whose input net feeds it alone, so that it can go without moving other sinks
proc chain_end {inst} {
  if {![regexp {^(clk|grt)delay_} [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  return [expr {[llength [$input getITerms]] == 2}]
}

proc bypass_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The caller sets ::clock_parasitics to placement or global_routing, which each round estimates again, or to spef
# for parasitics it has read
proc trim_clock {tolerance rounds} {
  set resized {}
  set turns {}
  set settled {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$::clock_parasitics ne "spef"} {
      estimate_parasitics -$::clock_parasitics
    }
    # Read parasitics stay as they are, so the resized cells are timed again here
    sta::find_timing_cmd 0
    set arrivals [sink_arrivals]
    set groups [trim_groups $arrivals]
    trim_report "round $round" $arrivals $groups
    set means [group_means $arrivals $groups]
    set target [median [dict values $means]]
    if {$::clock_parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    set count 0
    dict for {inst time} $means {
      # A group late by more than half a delay step loses the last buffer of its delay chain. This runs on
      # placement estimates only: on global routes the repair after the trim stopped with EST-0104 (top run 23),
      # and destroying a cell and its net inside an incremental route is the one edit there that the balance of
      # release 1.2 did not make.
      if {$::clock_parasitics eq "placement" && $time - $target > 12.0 && [chain_end $inst]} {
        bypass_delay $inst
        incr count
        continue
      }
      set index [trim_size $inst]
      if {$index < 0 || abs($time - $target) <= $tolerance} {
        continue
      }
      # One size a round, and a group that has turned back once stays where it is
      set step [expr {$time < $target ? 1 : -1}]
      set next [expr {$index + $step}]
      set sinks [llength [dict get $groups $inst]]
      if {$next < 0 || $next >= [llength $::trim_ladder] || ($next > 7 && $sinks > 40)} {
        continue
      }
      if {[dict exists $turns $inst] && [dict get $turns $inst] != $step} {
        if {[dict exists $settled $inst]} {
          continue
        }
        dict set settled $inst 1
      }
      dict set turns $inst $step
      $inst swapMaster [[ord::get_db] findMaster [lindex $::trim_ladder $next]_ASAP7_75t_L]
      dict set resized $inst [lindex $::trim_ladder $next]
      incr count
    }
    # A routed layout is legalized by its caller, which moves only the changed cells
    if {$::clock_parasitics ne "spef"} {
      detailed_placement
    }
    if {$::clock_parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    puts [format "CLOCK TRIM round %d: median group %.1f ps, %d drivers resized" $round $target $count]
    if {$count == 0} {
      break
    }
  }
  if {$::clock_parasitics ne "spef"} {
    estimate_parasitics -$::clock_parasitics
  }
  sta::find_timing_cmd 0
  set arrivals [sink_arrivals]
  trim_report final $arrivals [trim_groups $arrivals]
  puts "CLOCK TRIM: [dict size $resized] drivers resized"
  return [dict size $resized]
}
