# PORT REGISTER CLOCKS
# Procedures of the sixth ECO round (eco_port_clock.tcl), which moves the clocks of late port registers earlier.
# port_registers is the first rounds' own (eco.tcl), and pin_slew and clock_network_pins are theirs too; eco.tcl is
# a script that edits when sourced, and its stamp keeps the first two rounds, so they are repeated here.

# Ports whose paths the port budgets time, and the clock pins of the registers at their other end, as in eco.tcl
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

# {pin {corner ps}}: each register clock pin's arrival against the mean of all registers, as the constraints
# measure it
proc register_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {key corners} $pins {
    dict set offsets [get_full_name $key] [dict map {corner time} $corners {
      expr {($time - [dict get $means $corner]) * 1e12}
    }]
  }
  return $offsets
}

proc worst_offset {offsets pins} {
  set worst -inf
  foreach pin $pins {
    if {[dict exists $offsets $pin]} {
      set worst [expr {max($worst, [tcl::mathfunc::max {*}[dict values [dict get $offsets $pin]]])}]
    }
  }
  return $worst
}

# The buffers and gates from a register clock pin up to the clock port, nearest first
proc clock_cells_above {pin} {
  set found {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    lappend found $inst
    set net [$input getNet]
  }
  return $found
}

# Register clock pins below a clock cell; a tile, a macro or another kind of load below it returns {}, since the
# offsets cover registers alone
proc registers_under {inst} {
  set found {}
  set output [[$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  if {$output eq "NULL"} {
    # A buffer whose output drives nothing, as the tree builder's dummy loads
    return {}
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      set load_output [$load findITerm [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]]
      if {[$load_output getNet] ne "NULL" && ![llength [input_iterms [$load_output getNet]]]} {
        # A bypassed delay buffer, which stands without loads until the route has ended
        continue
      }
      set below [registers_under $load]
      if {![llength $below]} {
        if {[[$load findITerm [expr {[regexp {^ICG} [$master getName]] ? "GCLK" : "Y"}]] getNet] eq "NULL"} {
          continue
        }
        return {}
      }
      lappend found {*}$below
    } elseif {[regexp {^INV} [$master getName]] && [dummy_load $load]} {
      continue
    } elseif {[$master isSequential] && [$master getType] eq "CORE"} {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    } else {
      return {}
    }
  }
  return $found
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# A delay buffer of the balance or of an earlier round whose input net feeds it alone
proc bypass_candidate {inst} {
  if {![regexp {^(clkdelay|grtdelay|eco_final_clock_delay)_} [$inst getName]]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm A] getNet] getITerms]] == 2}]
}

proc cell_delays {inst} {
  set input [pin_arrival "[$inst getName]/A"]
  set output [pin_arrival "[$inst getName]/Y"]
  return [dict map {corner time} $output {expr {$time - [dict get $input $corner]}}]
}

# A register clock pin's worst offset over the corners, or -inf if the measure has none
proc pin_offset {offsets pin} {
  return [worst_offset $offsets [list $pin]]
}

# One line a corner: the port registers' earliest and latest offsets, and how many lie beyond the limit
proc report_port_offsets {label port_pins} {
  set offsets [register_offsets]
  foreach corner $::env(CORNERS) {
    set early inf
    set late -inf
    set over 0
    set counted 0
    foreach pin $port_pins {
      if {![dict exists $offsets $pin]} {
        continue
      }
      set offset [dict get $offsets $pin $corner]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {abs($offset) > $::port_skew_limit} {
        incr over
      }
      incr counted
    }
    puts [format "ECO port clock %s port skew %s: %+.1f to %+.1f ps, %d of %d port registers over %.0f ps" $label \
      $corner $early $late $over $counted $::port_skew_limit]
  }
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

# The worst slew at TT over the input pins of a net, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [pin_slew $pin typical])}]
    }
  }
  return $worst
}

# Whether moving every register below by delays {corner ps} earlier keeps each at most early_limit before the mean
proc stays_inside {offsets below delays early_limit} {
  foreach sink $below {
    if {![dict exists $offsets $sink]} {
      continue
    }
    dict for {corner offset} [dict get $offsets $sink] {
      if {$offset - [dict get $delays $corner] < -$early_limit} {
        return 0
      }
    }
  }
  return 1
}

# BALANCE DELAY BUFFERS
# A delay buffer of the balance between a late port register and its nearest clock gate, fed alone by its input
# net, hands its loads to that net, so that everything below it arrives earlier by the buffer's delay. Buffers go
# from the sinks upwards until the latest port register below is within the target. Returns the bypassed buffers' names: each still stands,
# without loads, until delete_unloaded.
proc bypass_late_port_clocks {port_pins target early_limit} {
  set offsets [register_offsets]
  set late {}
  foreach pin $port_pins {
    if {[pin_offset $offsets $pin] > $target} {
      lappend late $pin
    }
  }
  puts [format "ECO port clock late port registers: %d over %.0f ps, latest %+.1f ps" [llength $late] $target \
    [worst_offset $offsets $port_pins]]
  set bypassed {}
  set tried {}
  foreach pin $late {
    foreach inst [clock_cells_above $pin] {
      # Only the register's own gate branch: a buffer above the nearest gate moves registers of other branches,
      # and the mean with them (the balance's grtdelay_2920239 above the weight skid's gates carries 366)
      if {[pin_offset $offsets $pin] <= $target || [regexp {^ICG} [[$inst getMaster] getName]]} {
        break
      }
      if {[dict exists $tried [$inst getName]] || ![bypass_candidate $inst]} {
        continue
      }
      dict set tried [$inst getName] 1
      set below [registers_under $inst]
      if {![llength $below]} {
        continue
      }
      set delays [cell_delays $inst]
      if {![stays_inside $offsets $below $delays $early_limit]} {
        puts [format "ECO port clock %s: %d registers below, a bypass would make some early" [$inst getName] \
          [llength $below]]
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      lappend bypassed [$inst getName]
      foreach sink $below {
        if {[dict exists $offsets $sink]} {
          dict set offsets $sink [dict map {corner offset} [dict get $offsets $sink] {
            expr {$offset - [dict get $delays $corner]}
          }]
        }
      }
      puts [format "ECO port clock %s bypassed: %d registers below, %s ps earlier" [$inst getName] \
        [llength $below] [join [lmap {corner delay} $delays {format "%s %.1f" $corner $delay}] ", "]]
    }
  }
  set offsets [register_offsets]
  puts [format "ECO port clock late port registers after %d bypasses: latest %+.1f ps" [llength $bypassed] \
    [worst_offset $offsets $port_pins]]
  return $bypassed
}

# CLOCK GATES
# A late port register whose branch has no delay buffer left moves up at its nearest clock gate, or at its own clock
# pin where no gate is above it: the pin leaves the buffer that drives it for that buffer's input net, one buffer at
# a time, while the registers below stay inside the early limit and the new net's loads inside the clock slew
# target at TT. Returns the buffers that the moves leave without loads.
proc hoist_late_port_gates {port_pins target early_limit} {
  set drivers {}
  for {set step 0} {$step < 4} {incr step} {
    set offsets [register_offsets]
    set moved 0
    set seen {}
    foreach pin $port_pins {
      if {[pin_offset $offsets $pin] <= $target} {
        continue
      }
      set cells [clock_cells_above $pin]
      set gate ""
      set driver ""
      foreach inst $cells next [lrange $cells 1 end] {
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
          set gate $inst
          set driver $next
          break
        }
      }
      if {$gate eq ""} {
        # A register under no gate, such as a scan lockup latch, moves by its own clock pin
        set clock_pin [sta::sta_to_db_pin [get_pins $pin]]
        set gate [$clock_pin getInst]
        set driver [lindex $cells 0]
      } else {
        set clock_pin [$gate findITerm CLK]
      }
      if {[dict exists $seen [$gate getName]]} {
        continue
      }
      dict set seen [$gate getName] 1
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        puts [format "ECO port clock gate %s: %+.1f ps, not driven by a buffer, left" [$gate getName] \
          [pin_offset $offsets $pin]]
        continue
      }
      if {[regexp {^ICG} [[$gate getMaster] getName]]} {
        set below [registers_under $gate]
      } else {
        set below [list $pin]
      }
      if {![llength $below]} {
        puts [format "ECO port clock gate %s: no registers found below, left" [$gate getName]]
        continue
      }
      set delays [cell_delays $driver]
      if {![stays_inside $offsets $below $delays $early_limit]} {
        puts [format "ECO port clock gate %s: %d registers below, a move above %s would make some early" \
          [$gate getName] [llength $below] [$driver getName]]
        continue
      }
      set old [$clock_pin getNet]
      set new [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $new
      set slew [net_load_slew $new]
      if {$slew > $::clock_slew_target} {
        $clock_pin disconnect
        $clock_pin connect $old
        puts [format "ECO port clock gate %s: above %s its net's loads would see %.1f ps of slew at TT, left" \
          [$gate getName] [$driver getName] $slew]
        continue
      }
      dict set drivers [$driver getName] 1
      incr moved
      puts [format "ECO port clock gate %s moved above %s: %d registers below, about %s ps earlier, %.1f ps of slew at TT" \
        [$gate getName] [$driver getName] [llength $below] \
        [join [lmap {corner delay} $delays {format "%s %.1f" $corner $delay}] ", "] $slew]
    }
    if {!$moved} {
      break
    }
  }
  set offsets [register_offsets]
  puts [format "ECO port clock late port registers after the gate moves: latest %+.1f ps" \
    [worst_offset $offsets $port_pins]]
  set late {}
  foreach pin $port_pins {
    if {[pin_offset $offsets $pin] > $target} {
      lappend late [list $pin [pin_offset $offsets $pin]]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 19] {
    puts [format "ECO port clock still late: %s %+.1f ps" {*}$entry]
  }
  return [dict keys $drivers]
}

# Buffers that the edits left without loads, and their output nets, go once the incremental route has ended
proc delete_unloaded {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [input_iterms $net]] + [llength [$net getBTerms]]}]
    }
    if {$loads} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    puts "ECO port clock $name deleted, without loads"
  }
}
