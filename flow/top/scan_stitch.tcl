source $::env(TOP_FLOW)/floorplan_util.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 20 "no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Lockup latch on a chain that crosses from one clock tree to another, clocked by the launching side.
# DLLx1 is transparent while its clock is low, so it holds the launching register's old bit for half a
# cycle after the rising edge, which covers any skew between the two trees. It starts halfway between the
# driver's pin and the next stage.
proc insert_lockup {name clock input_net next_xy} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output_net

  lassign $next_xy x y
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_xy $driver] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output_net
}

# Serpentine walk in bands two rows high, west to east and back
proc serpentine {entries} {
  set band_height [expr {2 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set walk {}
  foreach entry $entries {
    lassign $entry x y inst
    set band [expr {$y / $band_height}]
    lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# The walk visits one clock gate's flops after another, so that neighbours on a chain share a branch of the tree
# and their shift paths need no hold buffers. The gates are taken in the serpentine order of their centres.
proc clock_source {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
}

proc walk_by_gate {entries} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [clock_source [lindex $entry 2]] $entry
  }
  set centres {}
  dict for {source members} $groups {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 0] / double([llength $members])}]
      set y [expr {$y + [lindex $entry 1] / double([llength $members])}]
    }
    lappend centres [list [expr {int($x)}] [expr {int($y)}] $source]
  }
  set walk {}
  foreach source [serpentine $centres] {
    lappend walk {*}[serpentine [dict get $groups $source]]
  }
  return $walk
}

proc stitch {previous flops} {
  set block [ord::get_db_block]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $previous
    }
  }
  return $previous
}

# TILES
# The RTL runs top chain c from scan_in[c] through the four chains of tile 2c and then those of tile 2c+1, with a
# lockup latch ahead of each tile, and on to scan_out[c]. The top's own flops join at the tail, after tile 2c+1.
set tile_of {}
foreach inst [insts_of jmm_tile] {
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set tile_of $index $inst
}
set chain_count [llength [get_ports scan_in*]]
if {[dict size $tile_of] != 2 * $chain_count || [llength [get_ports scan_out*]] != $chain_count} {
  utl::error FLW 21 "[dict size $tile_of] tiles, $chain_count scan inputs, [llength [get_ports scan_out*]] scan outputs"
}

# TOP SEGMENTS
# The top's flops are cut into four bands of equal count from south to north, one for each tile row,
# and each band into a west and an east half, so that segment c lies beside the tiles of chain c:
# tiles 2c and 2c+1 sit in tile row c / 2, west of the spine for even c and east of it for odd c.
# The APB bridge's flops run on pclk in functional mode and on clk through the bridge clock mux in test
# mode, a tree of their own. They form one run ahead of the segment of the chain that passes closest to
# them, so that no chain enters a pclk register from a port.
set bridge_insts {}
foreach register [all_registers -clock pclk -edge_triggered] {
  dict set bridge_insts [sta::sta_to_db_inst $register] 1
}
set flops {}
set bridge_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [inst_xy $inst] x y
    if {[dict exists $bridge_insts $inst]} {
      lappend bridge_flops [list $x $y $inst]
    } else {
      lappend flops [list $x $y $inst]
    }
  }
}
set flop_count [llength $flops]
set flops [lsort -integer -index 1 $flops]
set row_count [expr {$chain_count / 2}]
set segments {}
for {set row 0} {$row < $row_count} {incr row} {
  set band [lrange $flops [expr {$row * $flop_count / $row_count}] [expr {($row + 1) * $flop_count / $row_count - 1}]]
  set band [lsort -integer -index 0 $band]
  set half [expr {[llength $band] / 2}]
  lappend segments [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]
}

set bridge_x 0.0
set bridge_y 0.0
foreach entry $bridge_flops {
  set bridge_x [expr {$bridge_x + [lindex $entry 0] / double([llength $bridge_flops])}]
  set bridge_y [expr {$bridge_y + [lindex $entry 1] / double([llength $bridge_flops])}]
}
set bridge_chain 0
set best inf
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach entry [lindex $segments $chain] {
    set gap [distance [list $bridge_x $bridge_y] [lrange $entry 0 1]]
    if {$gap < $best} {
      set best $gap
      set bridge_chain $chain
    }
  }
}

# CHAINS
# Each walk starts next to tile 2c+1's last scan output, and scan_out[c] moves from that pin to the walk's last
# flop. The tile pins keep their RTL connections.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set second_tile [dict get $tile_of [expr {2 * $chain + 1}]]
  set tile_output [$second_tile findITerm "scan_out\[3\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$tile_output getNet]
  if {$port_net eq "NULL" || [$port getNet] ne $port_net || [llength [$port_net getITerms]] != 1} {
    utl::error FLW 22 "tile [$second_tile getName] scan_out\[3\] does not reach scan_out\[$chain\] alone"
  }
  set tile_target [pin_xy $tile_output]

  set walk [walk_by_gate [lindex $segments $chain]]
  if {[distance [inst_xy [lindex $walk end]] $tile_target] < [distance [inst_xy [lindex $walk 0]] $tile_target]} {
    set walk [lreverse $walk]
  }

  $tile_output disconnect
  $port disconnect
  odb::dbNet_destroy $port_net
  set previous [odb::dbNet_create $block "scan_chain${chain}_tile_out"]
  $tile_output connect $previous

  # Tile tree to the bridge's and the bridge's to the top's, or tile tree to the top's
  set lockups 0
  set bridge_count 0
  if {$chain == $bridge_chain && [llength $bridge_flops] > 0} {
    set bridge_walk [walk_by_gate $bridge_flops]
    if {[distance [inst_xy [lindex $bridge_walk end]] $tile_target] < [distance [inst_xy [lindex $bridge_walk 0]] $tile_target]} {
      set bridge_walk [lreverse $bridge_walk]
    }
    set bridge_count [llength $bridge_walk]
    set previous [insert_lockup "scan_lockup${chain}_tile_bridge" $clock_net $previous [inst_xy [lindex $bridge_walk 0]]]
    set previous [stitch $previous $bridge_walk]
    set bridge_clock [[[lindex $bridge_walk end] findITerm CLK] getNet]
    set previous [insert_lockup "scan_lockup${chain}_bridge_top" $bridge_clock $previous [inst_xy [lindex $walk 0]]]
    incr lockups 2
  } else {
    set previous [insert_lockup "scan_lockup${chain}_tile_top" $clock_net $previous [inst_xy [lindex $walk 0]]]
    incr lockups
  }
  set previous [stitch $previous $walk]
  $port connect $previous
  puts "Scan chain $chain: [[dict get $tile_of [expr {2 * $chain}]] getName], [$second_tile getName], $bridge_count bridge flops, [llength $walk] top flops, $lockups lockup latches after the tiles"
}
