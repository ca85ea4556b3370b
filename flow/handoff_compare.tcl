set level $::env(HANDOFF_LEVEL)
set side $::env(HANDOFF_SIDE)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# ONE CORNER
# The kit's cells and the SRAMs, never the tile's view, so that the top is read flat on the layout side
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# DESIGN
if {$side eq "layout"} {
  if {[llength [get_lib_cells -quiet */jmm_tile]]} {
    fail "a Liberty view of jmm_tile is loaded, so the tile would not be read flat"
  }
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  read_spef $::env(HANDOFF_SPEF)
  if {$level eq "jmm_top"} {
    set tiles [get_cells -filter "ref_name == jmm_tile" *]
    if {[llength $tiles] != 16} {
      fail "[llength $tiles] jmm_tile instances, expected 16"
    }
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
    }
  }
} else {
  # One instance of the view's cell, with the level's signal ports. The view lists the supply ports as inputs
  # without arcs, and the final netlist has none, so they stay unconnected.
  read_liberty $::env(HANDOFF_LIB)
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    fail "$::env(HANDOFF_LIB) holds no cell $level"
  }
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {$name in $::env(HANDOFF_SUPPLIES)} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
      fail "port $name of the view is $direction"
    }
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend bits $index
      }
      $members finish
      lappend declarations "  $direction \[[lindex $bits 0]:[lindex $bits end]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend names $name
  }
  $ports finish
  set stream [open $::env(HANDOFF_WRAPPER) w]
  puts $stream "module ${level}_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level u_view ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design ${level}_view
}

# CONSTRAINTS
# The layout side reads the mode's SDC as the Liberty view was written, without a driving cell on the clock ports
# and with the same case analysis released. The port budgets are left out, since every port is timed from zero
# below. The commands that name only ports, clocks and library cells are then written out for the view side, so
# that both sides have the same clocks, drivers, loads, case analysis and derates.
if {$side eq "layout"} {
  source [file join [file dirname [info script]] handoff_drivers.tcl]
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  read_sdc $::env(HANDOFF_SDC)
  rename set_input_delay {}
  rename set_output_delay {}
  rename sdc_set_input_delay set_input_delay
  rename sdc_set_output_delay set_output_delay
  foreach port $::env(HANDOFF_RELEASE) {
    puts "Case analysis released on $port"
    unset_case_analysis [get_ports $port]
  }

  write_sdc -no_timestamp $::env(HANDOFF_BOUNDARY).full
  set stream [open $::env(HANDOFF_BOUNDARY).full]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  set kept {}
  foreach command [split $text "\n"] {
    if {[regexp {^\s*(#|$|current_design )} $command]} {
      continue
    }
    if {[regexp {get_(pins|cells|nets)} $command]} {
      continue
    }
    lappend kept $command
  }
  set stream [open $::env(HANDOFF_BOUNDARY) w]
  puts $stream [join $kept "\n"]
  close $stream
  puts "Boundary constraints: [llength $kept] commands in $::env(HANDOFF_BOUNDARY)"
} else {
  read_sdc $::env(HANDOFF_BOUNDARY)
}
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
  # Loads set after the parasitics are timed wrongly until these are read again
  read_spef $::env(HANDOFF_SPEF)
  if {$level eq "jmm_top"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
    }
  }
}

# Figures without the clock uncertainty, like the view's arcs
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# PARASITICS
# A driver with loads but no wires would make the layout side read fast
if {$side eq "layout"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "cannot read report_parasitic_annotation"
  }
  set bare {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      fail "cannot find the unannotated driver $name"
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          lappend bare $name
          break
        }
      }
      $edges finish
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] drivers with loads have no parasitics, for example [lrange $bare 0 4]"
  }
}

# PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {![llength $inputs] || ![llength $outputs]} {
  fail "[llength $inputs] signal inputs and [llength $outputs] outputs"
}

# MEASURES
# Every port is timed from zero delay at the clock edge. Setup is the period less the worst max slack, and hold is
# the worst min slack negated. At an output the maximum clock to output is the period less the worst max slack, and
# the minimum is the worst min slack. Inputs and outputs are timed apart, so a path from an input to an output is
# left out, and only paths launched and captured by the same clock count.
# The SDC's derates apply on both sides, but only the clock-to-output arcs of a view take them here. Its setup and
# hold arcs are checks, which no derate reaches, and write_timing_model writes them without the derates of the
# paths inside, so those differences include the derate's share.
proc worst {from to} {
  set found {}
  set ends [find_timing_paths -path_delay min_max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    set delay [$end min_max]
    if {![dict exists $found $delay] || [$end slack] < [lindex [dict get $found $delay] 0]} {
      set start [get_full_name [[[$end path] start_path] pin]]
      dict set found $delay [list [$end slack] $start [get_full_name [$end pin]]]
    }
  }
  return $found
}

set stream [open $::env(HANDOFF_FIGURES) w]
foreach clock [all_clocks] {
  puts $stream "CLOCK [get_name $clock] [format %.1f [get_property $clock period]]"
}
foreach port $inputs {
  puts $stream "PORT [get_full_name $port] input"
}
foreach port $outputs {
  puts $stream "PORT [get_full_name $port] output"
}

set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]

  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set found [worst $port $clock]
    foreach {delay measure} {max setup min hold} {
      if {[dict exists $found $delay]} {
        lassign [dict get $found $delay] slack start end
        set slack [sta::time_sta_ui $slack]
        set value [expr {$delay eq "max" ? $period - $slack : -$slack}]
        puts $stream [format "FIGURE %s %s %s %.2f %s" [get_full_name $port] $name $measure $value $end]
        incr count
      }
    }
  }
  unset_input_delay -clock $clock $inputs

  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set found [worst $clock $port]
    foreach {delay measure} {max clock_to_output_max min clock_to_output_min} {
      if {[dict exists $found $delay]} {
        lassign [dict get $found $delay] slack start end
        set slack [sta::time_sta_ui $slack]
        set value [expr {$delay eq "max" ? $period - $slack : $slack}]
        puts $stream [format "FIGURE %s %s %s %.2f %s" [get_full_name $port] $name $measure $value $start]
        incr count
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}
puts $stream "END $count"
close $stream
puts "Figures: $count on [llength $inputs] inputs and [llength $outputs] outputs, $side side, in $::env(HANDOFF_FIGURES)"
