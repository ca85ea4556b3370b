namespace eval clock_balance {
  variable half_buffer 10.0
  variable rounds 3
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

proc clock_balance::mean_arrival {registers} {
  sta::find_timing_cmd 1
  set total 0.0
  foreach inst $registers {
    set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set total [expr {$total + [$path arrival] * 1e12}]
  }
  return [expr {$total / [llength $registers]}]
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
    set gated_mean [mean_arrival $gated]
    set free_mean [mean_arrival $free]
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

# The tree builder pads the few registers on the free clock with a chain of delay buffers, and
# the chain came out one buffer (20 ps at the slow corner) later than the gated registers. Chain
# buffers are bypassed while the free registers stay more than half a buffer late. A buffer at a
# gate's clock pin adds 25 ps or more, so the gated branches are left as built.
clock_balance::run
