# LOAD
# Sign-off's extraction of the routed database when it is given, else the flow's. ASAP7 has one set of extraction
# rules, so the typical corner reads the slow corner's file of the flow.
proc spef_file {corner} {
  if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
    return $::env(ECO_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
  }
  return [file dirname $::env(ECO_ODB)]/6_final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
}

proc load_routed_top {} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ECO_ODB)
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner [spef_file $corner]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
  set_propagated_clock [all_clocks]
}

# TIMING
proc worst_slack {side corner} {
  return [expr {[sta::worst_slack_scene [lindex [sta::find_scenes $corner] 0] $side] * 1e12}]
}

# EDIT SETUP
# Every cell as it was, so that only new, resized and moved cells lose their wiring, and only new and resized cells
# move in legalization
proc record_cells {} {
  set ::original {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Cells as they were are locked, so that only new, resized and moved cells move
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]
        && [dict get $::original $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Buffer names take the script's prefix and a running count
proc insert_at {cell loads x y} {
  set name $::buffer_prefix[incr ::eco_count]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] -buffer_name $name \
    -net_name ${name}_net
  return $name
}

# WIRE HELPERS
proc db_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc mean_location {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [db_location [sta::sta_to_db_pin [get_pins $pin]]] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  return [list $x $y]
}

proc net_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [db_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    + [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}

proc global_route_length {net} {
  set length 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + [microns [expr {max([$box dx], [$box dy])}]]}]
  }
  return $length
}

# DATA SLEW LEFT
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Each pin over its limit gets a BUFx12f midway between its net's driver and the slow loads. Where the driver's
# output is slow, the buffer takes all the net's loads. With list_buffers, every buffer gets a line of the log.
proc repair_slew_left {label {list_buffers 0}} {
  for {set round 0} {$round < 3} {incr round} {
    set by_net {}
    foreach name [slew_violators] {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pins]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            dict lappend by_net [$net getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      } else {
        dict lappend by_net [$net getName] $name
      }
    }
    set inserted 0
    dict for {net_name loads} $by_net {
      set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "$label data slew net $net_name: no driving cell, left"
        continue
      }
      lassign [db_location $driver] driver_x driver_y
      set loads [lsort -unique $loads]
      lassign [mean_location $loads] x y
      set name [insert_at BUFx12f_ASAP7_75t_L [get_pins $loads] [expr {($x + $driver_x) / 2}] \
        [expr {($y + $driver_y) / 2}]]
      if {$list_buffers} {
        puts "$label data slew net $net_name: $name for [llength $loads] loads"
      }
      incr inserted
    }
    puts "$label data slew round $round: [dict size $by_net] nets over their limit, $inserted buffers"
    if {!$inserted} {
      break
    }
    legalize
  }
}

# GLOBAL ROUTING
# Nets on new, resized or moved cells lose their wires, so that the incremental route takes them again
proc unroute_changed_nets {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::original $name]
        && [dict get $::original $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

# {name extent guide_length} of each changed net whose global route runs over twice its pins' extent, in the order
# of the changed nets
proc detoured_nets {changed} {
  set detours {}
  dict for {name net} $changed {
    set length [global_route_length $net]
    set extent [net_extent $net]
    if {$length > 2.0 * $extent + 30.0} {
      lappend detours [list $name $extent $length]
    }
  }
  return $detours
}
