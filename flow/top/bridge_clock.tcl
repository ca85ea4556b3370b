# BRIDGE TEST CLOCK
# In test mode the APB bridge's registers take clk through input B1 of the clock mux, which pre_cts.tcl held off
# the tree. The flow times the bridge on pclk with clk's path through the mux disabled, so for this step alone test
# mode is timed: B1 joins the ungated clock net whose arrival, with delay buffers at the mux, puts the bridge's
# registers at the mean of the other registers at the slow corner. A pin that leads to no register has no
# arrival, so the bridge's registers are measured and B1 only through them.

# Arrival in ps of a rising clock edge at a pin, empty where the clock does not reach it
proc pin_ps {name clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Mean clk arrival in ps at the slow corner of the bridge's registers and of all others
proc bridge_means {} {
  estimate_parasitics -placement
  set bridge {}
  set core {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[lockup_latch $pin]} {
      continue
    }
    if {[string match u_apb_bridge.* [get_full_name $pin]]} {
      lappend bridge [expr {[dict get $corners slow] * 1e12}]
    } else {
      lappend core [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {![llength $bridge]} {
    utl::error FLW 44 "no bridge register is clocked by clk in test mode"
  }
  return [list [expr {[tcl::mathop::+ {*}$bridge] / [llength $bridge]}] \
    [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] [llength $bridge]]
}

proc bridge_test_clock {cell step} {
  set mux u_bridge_clock_mux.u_select
  set block [ord::get_db_block]
  set_case_analysis 1 [get_ports test_mode]
  unset_disable_timing -from B1 -to Y [get_cells $mux]
  # The latency from B1 to the bridge's registers, with B1 on the clk port's net
  set root [[$block findBTerm clk] getNet]
  $::bridge_test_pin connect $root
  lassign [bridge_means] bridge_mean core_mean count
  set latency [expr {$bridge_mean - [pin_ps $mux/B1 clk slow]}]
  set target [expr {$core_mean - $latency}]
  $::bridge_test_pin disconnect
  # Candidates: ungated clock nets below the trunk and row branches, driven by a buffer, arriving before the
  # target; a delay buffer costs one step, and every 10 um between the net's driver and the mux about as much
  lassign [$::bridge_test_pin getAvgXY] found mux_x mux_y
  set best ""
  set best_score inf
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]
        || [upper_net [get_nets [$net getName]]]} {
      continue
    }
    set arrival [pin_ps "[[$driver getInst] getName]/Y" clk slow]
    if {$arrival eq "" || $arrival > $target - 5.0} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [microns [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
    set score [expr {($target - $arrival) / $step + $distance / 10.0}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 43 "no ungated clock net arrives before the bridge's target of $target ps"
  }
  $::bridge_test_pin connect $best
  set count 0
  for {set round 0} {$round < 40} {incr round} {
    lassign [bridge_means] bridge_mean core_mean
    if {$core_mean - $bridge_mean < $step / 2.0} {
      break
    }
    set name bridgedelay_[incr count]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/B1] \
      -location [list [microns $mux_x] [microns $mux_y]] -buffer_name $name -net_name ${name}_net
  }
  puts [format "BRIDGE CLOCK: B1 to the bridge's registers %.1f ps; B1 on %s with %d delay buffers; bridge registers\
 at %.1f ps, other registers at %.1f ps (slow, test mode)" $latency [$best getName] $count $bridge_mean $core_mean]
  set_case_analysis 0 [get_ports test_mode]
  set_disable_timing -from B1 -to Y [get_cells $mux]
}
