namespace eval clock_balance {
  variable half_buffer 10.0
  variable rounds 3
  # Sizes tried for the buffer that a clock gate drives, and for a delay buffer put between the two
  # BUFx2 stays off the root for its slew, as in the top's trim.
  variable root_sizes {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  variable delay_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f}
  # A branch that no size alone brings this near the target gets a delay buffer
  variable delay_threshold 4.0
  variable delay_count 0
}

proc clock_balance::is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc clock_balance::is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers below a net, through the tree's buffers
proc clock_balance::registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend registers $inst
        } elseif {[is_buffer $inst]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# The single-load buffer nearest the clock port on the path to these registers
proc clock_balance::chain_buffer {registers} {
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  set candidate NULL
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $candidate
    }
    if {[llength [$net getITerms]] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
      set candidate $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_balance::bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [output_net $inst]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc clock_balance::arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin] vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc clock_balance::slew {pin} {
  return [get_property [sta::find_pin $pin] slew_max]
}

# Input pins of the buffers and registers below a net
proc clock_balance::pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || !([is_register $inst] || [is_buffer $inst])} {
          continue
        }
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[is_buffer $inst]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc clock_balance::branch_mean {registers} {
  sta::find_timing_cmd 0
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [arrival "[$inst getName]/CLK"]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc clock_balance::branch_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [slew $pin])}]
  }
  return $worst
}

proc clock_balance::master {size} {
  return [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}

# A delay buffer between a gate and its net, placed on the gate
proc clock_balance::insert_delay {gate size} {
  variable delay_count
  set block [ord::get_db_block]
  set name clkbal_[incr delay_count]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  set buffer [odb::dbInst_create $block [master $size] $name]
  $output disconnect
  $output connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_balance::remove_delay {buffer gate} {
  variable delay_count
  set output [$gate findITerm GCLK]
  set inner [$output getNet]
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  $output disconnect
  $output connect $net
  odb::dbNet_destroy $inner
  incr delay_count -1
}

# Each branch lies below its own gate, whose clock pin a change below it leaves alone, so the branches are
# independent: each trial sets every branch's root to one size, and one estimate of the parasitics serves them
# all (a new master drops the estimates of its nets). Returns, for each gate, a list of {size mean slew}, the size
# that the branch had first and then each size of the list.
proc clock_balance::sweep_roots {branches} {
  variable root_sizes
  set built {}
  foreach branch $branches {
    dict set built [lindex $branch 0] [[[lindex $branch 1] getMaster] getName]
  }
  set trials {}
  foreach size [concat built $root_sizes] {
    foreach branch $branches {
      set gate [lindex $branch 0]
      set name [expr {$size eq "built" ? [dict get $built $gate] : "${size}_ASAP7_75t_L"}]
      [lindex $branch 1] swapMaster [[ord::get_db] findMaster $name]
    }
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    foreach branch $branches {
      lassign $branch gate root registers pins
      dict lappend trials $gate [list [[$root getMaster] getName] [branch_mean $registers] [branch_slew $pins]]
    }
  }
  return $trials
}

# The trial nearest the target with no clock pin slower than the limit. With a bias, the first trial (the size as
# built) counts a picosecond nearer than it is, so that it stays unless another size is clearly better.
proc clock_balance::best_trial {trials target limit bias} {
  set best {}
  set best_error inf
  foreach trial $trials {
    lassign $trial size mean slew
    set error [expr {abs($mean - $target) - ($trial eq [lindex $trials 0] ? $bias : 0.0)}]
    if {$slew <= $limit && $error < $best_error} {
      set best $trial
      set best_error $error
    }
  }
  return $best
}

# The trial for each branch at a target: the nearest size alone, or a delay buffer with the root sized behind it
# where no size alone comes within the threshold
proc clock_balance::choose {branches sized delayed target limit} {
  variable delay_threshold
  set choice {}
  foreach branch $branches {
    set gate [lindex $branch 0]
    set best [list "" {*}[best_trial [dict get $sized $gate] $target $limit 1.0]]
    if {abs([lindex $best 2] - $target) > $delay_threshold} {
      dict for {size trials} $delayed {
        set trial [best_trial [dict get $trials $gate] $target $limit 0.0]
        if {[llength $trial] && abs([lindex $trial 1] - $target) < abs([lindex $best 2] - $target)} {
          set best [list $size {*}$trial]
        }
      }
    }
    dict set choice $gate $best
  }
  return $choice
}

proc clock_balance::choice_range {choice} {
  set means [lsort -real [lmap {gate trial} $choice {lindex $trial 2}]]
  return [expr {[lindex $means end] - [lindex $means 0]}]
}

# Each clock gate drives one root buffer, whose size moves the branch by up to about 20 ps at the slow corner, and
# a delay buffer at the gate's output slows a branch further. Every size of root is tried in every branch, alone
# and behind each size of delay buffer; the target is then the arrival, from the median branch upwards, at which
# the chosen trials lie closest together, since some branches come no earlier at any size.
proc clock_balance::balance_gates {} {
  variable delay_sizes
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set branches {}
  set limit 0.0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set roots {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend roots [$iterm getInst]
      }
    }
    set registers [registers_below $net]
    if {[llength $roots] != 1 || ![is_buffer [lindex $roots 0]] || ![llength $registers]} {
      puts "Clock balance: [$gate getName] left as built ([llength $roots] loads)"
      continue
    }
    set pins [pins_below $net]
    set limit [expr {max($limit, [branch_slew $pins])}]
    lappend branches [list $gate [lindex $roots 0] $registers $pins [branch_mean $registers]]
  }
  if {[llength $branches] < 2} {
    return
  }
  set means [lsort -real [lmap branch $branches {lindex $branch 4}]]
  set median [lindex $means [expr {[llength $means] / 2}]]
  puts [format "Clock balance: %d gated branches %.1f to %.1f ps, median %.1f ps, clock slew limit %.1f ps" \
    [llength $branches] [lindex $means 0] [lindex $means end] $median $limit]

  set sized [sweep_roots $branches]
  set delayed {}
  foreach size $delay_sizes {
    set buffers {}
    set trial_branches {}
    foreach branch $branches {
      lassign $branch gate root registers pins
      set buffer [insert_delay $gate $size]
      lappend buffers $buffer
      lappend trial_branches [list $gate $root $registers [concat [list [$buffer getName]/A] $pins]]
    }
    # The first trial repeats the size that the previous sweep left
    dict set delayed $size [dict map {gate trials} [sweep_roots $trial_branches] {lrange $trials 1 end}]
    foreach branch $branches buffer $buffers {
      remove_delay $buffer [lindex $branch 0]
    }
  }
  set target $median
  set choice [choose $branches $sized $delayed $target $limit]
  for {set step 1} {$step <= 20} {incr step} {
    set trial_target [expr {$median + 0.5 * $step}]
    set trial_choice [choose $branches $sized $delayed $trial_target $limit]
    if {[choice_range $trial_choice] < [choice_range $choice] - 0.1} {
      set target $trial_target
      set choice $trial_choice
    }
  }
  puts [format "Clock balance: target %.1f ps" $target]

  foreach branch $branches {
    lassign $branch gate root registers pins before
    lassign [dict get $choice $gate] delay size
    $root swapMaster [[ord::get_db] findMaster $size]
    if {$delay ne ""} {
      set buffer [insert_delay $gate $delay]
      dict set choice $gate [list "[$buffer getName] ($delay)" $size]
    }
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 0
  set after {}
  foreach branch $branches {
    lassign $branch gate root registers pins before
    lassign [dict get $choice $gate] delay size
    set mean [branch_mean $registers]
    lappend after $mean
    puts [format "Clock balance: %s %d registers %.1f -> %.1f ps, root %s%s" [$gate getName] [llength $registers] \
      $before $mean $size [expr {$delay eq "" ? "" : " after $delay"}]]
  }
  set after [lsort -real $after]
  puts [format "Clock balance: gated branches %.1f to %.1f ps" [lindex $after 0] [lindex $after end]]
}

proc clock_balance::run {} {
  variable half_buffer
  variable rounds
  set block [ord::get_db_block]
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated {*}[registers_below [[$inst findITerm GCLK] getNet]]
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && $inst ni $gated} {
      lappend free $inst
    }
  }
  if {![llength $free] || ![llength $gated]} {
    return
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set gated_mean [branch_mean $gated]
    set free_mean [branch_mean $free]
    puts [format "Clock balance: %d gated registers %.1f ps, %d free registers %.1f ps" \
      [llength $gated] $gated_mean [llength $free] $free_mean]
    if {$free_mean - $gated_mean <= $half_buffer} {
      break
    }
    set buffer [chain_buffer $free]
    if {$buffer eq "NULL"} {
      break
    }
    puts "Clock balance: bypass [$buffer getName]"
    bypass $buffer
  }
}

# The tree builder leaves the clock gates' branches apart: in tile run 8 their means lay 181 to
# 214 ps at the slow corner on placement estimates (199 to 230 ps routed), while leaf nets spread
# 4 ps at most. The gated branches are balanced first. The tree builder also pads the few
# registers on the free clock with a chain of delay buffers, which came out one buffer (20 ps at
# the slow corner) later than the gated registers: chain buffers are then bypassed while the free
# registers stay more than half a buffer late.
clock_balance::balance_gates
clock_balance::run
