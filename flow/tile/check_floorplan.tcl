set failures 0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# FLOW SETTINGS
set config_file [open $::env(TILE_CONFIG)]
set config [read $config_file]
close $config_file
foreach {name expected} {MAX_ROUTING_LAYER M5 POST_FLOORPLAN_TCL */flow/common/scan_swap.tcl
  POST_GLOBAL_PLACE_SKIP_IO_TCL */flow/common/scan_stitch.tcl} {
  set value ""
  regexp -line "^export $name = (.*)\$" $config -> value
  judge [string match $expected [string map {$(TILE_ROOT) ""} [string trim $value]]] "$name is '$value'"
}

# UTILIZATION AFTER THE SCAN SWAP
# 62% counts the cells and the taps. The tolerance of half a point is about one row of the core,
# the step of the outline.
set block [open_block $::env(FLOORPLAN_ODB)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {abs($utilization - 62.0) <= 0.5}] [format \
  "starting utilization %.2f%% (cells and taps %.1f um2, core %.1f um2)" $utilization $cell_area $core_area]
judge [expr {$plain_flops == 0 && $scan_flops > 0}] "scan swap: $scan_flops scan flops, $plain_flops plain flops"

# PINS
set block [open_block $::env(PLACED_ODB)]
set die [$block getDieArea]
set signal_pins {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$sig eq "POWER" || $sig eq "GROUND"} {
        if {$layer ne "M5"} {
          judge 0 "supply pin $name has a shape on $layer"
        }
        dict incr supply_shapes $name
      } else {
        if {$layer ne "M4" || [$box xMin] != [$die xMin]} {
          judge 0 "pin $name lies on $layer at x = [expr {double([$box xMin]) / $dbu}] um, not on M4 at the west edge"
        }
        lappend signal_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
      }
    }
  }
}
judge [expr {[llength $signal_pins] == 195}] "[llength $signal_pins] signal pin shapes, 195 wanted"
judge [expr {[dict exists $supply_shapes VDD] && [dict exists $supply_shapes VSS]}] "supply pins on M5: $supply_shapes"

# Each function forms one unbroken run of pins along the edge
set groups {
  act_data {act_data*} act_control {act_valid act_bsel} weight {wt_*}
  clock_reset {clk rst_n} test {scan_* test_mode} psum {psum_data*}
}
set runs {}
set previous ""
foreach entry [lsort -integer -index 0 $signal_pins] {
  set name [lindex $entry 1]
  set group other
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {$group eq "other" && [string match $pattern $name]} {
        set group $label
      }
    }
  }
  if {$group ne $previous} {
    lappend runs $group
    set previous $group
  }
}
judge [expr {[llength $runs] == [llength [lsort -unique $runs]]}] "pin groups along the west edge: $runs"

# SCAN CHAINS
# A chain is followed from scan_in through buffers, from each flop's QN to the next SI, and
# on to scan_out. Repair buffers may sit anywhere on it.
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set visited 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$end eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set end "a fork or break after $length flops ($sinks)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match scan_out* $sink]} {
      set end $sink
      break
    }
    incr length
    set net [[$sink findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_total} {
      set end "an open QN at [$sink getName]"
    }
  }
  incr visited $length
  judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: scan_in\[$chain\] to $end through $length flops"
}
judge [expr {$visited == $scan_total}] "chains hold $visited of $scan_total scan flops"

# The scan enable of every flop and clock gate comes from scan_en, through buffers only
set scan_enable_ok 1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    set scan_enable_ok 0
    puts "  [$inst getName] SE does not come from scan_en"
  }
}
judge $scan_enable_ok "scan enable of every scan flop and clock gate from scan_en"

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
judge [expr {$unconnected == 0}] "every supply pin on a supply net ($unconnected unconnected)"

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
