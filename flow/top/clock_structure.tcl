source $::env(TOP_FLOW)/floorplan_util.tcl

# The upper part of the clk tree is placed here, before the tree builder runs: a root beside the port, a trunk up
# the spine's centre line that splits as an H to one tap at each tile row's clock pin height, a driver beside
# each tile's clk pin, and the leaf roots under which the tree builder makes the leaf trees. Every root-to-tap
# path has the same wire length and the same cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_upper_cell BUFx24_ASAP7_75t_L
set ::clock_driver_cell BUFx12f_ASAP7_75t_L
set ::clock_upper_nets {}
set ::clock_upper_insts {}

proc clock_buffer {name cell x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::clock_upper_insts $inst
  return $net
}

# FLOORPLAN QUERIES
# The spine lies between the inner tiles' pin edges; tile rows are told apart by their clk pin heights
set tiles [insts_of jmm_tile]
set spine_left -inf
set spine_right inf
set tile_pins {}
foreach tile $tiles {
  lassign [inst_box $tile] x0 y0 x1 y1
  set iterm [$tile findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  dict set tile_pins $tile [list [microns $pin_x] [microns $pin_y]]
  if {[$tile getOrient] eq "MY"} {
    set spine_left [expr {max($spine_left, $x1)}]
  } else {
    set spine_right [expr {min($spine_right, $x0)}]
  }
}
set centre_x [expr {($spine_left + $spine_right) / 2.0}]
set row_heights [lsort -real -unique [lmap pin [dict values $tile_pins] {lindex $pin 1}]]
if {[llength $row_heights] != 4} {
  utl::error FLW 61 "expected four tile clock pin heights, found $row_heights"
}
lassign [[$block getCoreArea] yMin] core_bottom
set core_bottom [microns $core_bottom]
puts [format "Clock structure: spine %.3f to %.3f um, centre line %.3f um, tap heights %s" \
  $spine_left $spine_right $centre_x $row_heights]

# TRUNK
# Root at the south edge; the centre at the taps' mid height; one split between rows 0 and 1 and one between rows
# 2 and 3; a tap at each row's clock pin height
lassign $row_heights row0 row1 row2 row3
set split_low [expr {($row0 + $row1) / 2.0}]
set split_high [expr {($row2 + $row3) / 2.0}]
set centre_y [expr {($split_low + $split_high) / 2.0}]
set root_net [clock_buffer clk_root $::clock_upper_cell $centre_x [expr {$core_bottom + 1.0}] $clock_net]
set centre_net [clock_buffer clk_centre $::clock_upper_cell $centre_x $centre_y $root_net]
set half_nets [list \
  [clock_buffer clk_split0 $::clock_upper_cell $centre_x $split_low $centre_net] \
  [clock_buffer clk_split1 $::clock_upper_cell $centre_x $split_high $centre_net]]
set row_nets {}
foreach height $row_heights row {0 1 2 3} {
  lappend row_nets [clock_buffer clk_row$row $::clock_upper_cell $centre_x $height [lindex $half_nets [expr {$row / 2}]]]
}
lappend ::clock_upper_nets $root_net $centre_net {*}$half_nets {*}$row_nets
puts [format "Clock trunk: root %.1f um, centre %.1f um, splits %.1f and %.1f um, %.1f um of wire to each tap" \
  $core_bottom $centre_y $split_low $split_high \
  [expr {$centre_y - $core_bottom + ($centre_y - $split_low) + ($split_low - $row0)}]]

# TILE DRIVERS
# One beside each tile's clk pin, on the spine's side of the pin edge: in the pin strip for an inner tile and in
# the channel for an outer one. Each row's branch runs from its tap along the pin height.
set drivers {}
foreach tile $tiles {
  lassign [dict get $tile_pins $tile] pin_x pin_y
  set row [lsearch -real $row_heights $pin_y]
  set side [expr {$pin_x < $centre_x ? 1.0 : -1.0}]
  set name clk_tile[regsub -all {\D} [$tile getName] ""]
  set net [clock_buffer $name $::clock_driver_cell [expr {$pin_x + 2.0 * $side}] $pin_y [lindex $row_nets $row]]
  set iterm [$tile findITerm clk]
  $iterm disconnect
  $iterm connect $net
  dict set drivers $tile [list $pin_x $pin_y $row $side]
  puts [format "Clock branch: %s from row tap %d, %.1f um" [$tile getName] $row [expr {abs($pin_x - $centre_x)}]]
}

# SINKS
# Every other load of clk is a sink: clock gates, registers without a gate and lockup latches. A sink in the spine
# joins its row's spine leaf; a sink in a channel joins a channel leaf at the nearest tile driver, so that no leaf
# net has to cross a tile.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [lsearch $::clock_upper_insts [$iterm getInst]] >= 0} {
    continue
  }
  lappend sinks $iterm
}
set row_limits [list [expr {($row0 + $row1) / 2.0}] [expr {($row1 + $row2) / 2.0}] [expr {($row2 + $row3) / 2.0}]]
set groups {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {$x > $spine_left && $x < $spine_right} {
    set row 0
    foreach limit $row_limits {
      if {$y > $limit} {
        incr row
      }
    }
    dict lappend groups spine$row $iterm
  } else {
    set best ""
    set best_distance inf
    dict for {tile driver} $drivers {
      lassign $driver pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $tile
        set best_distance $distance
      }
    }
    dict lappend groups [regsub -all {\D} [$best getName] ""] $iterm
  }
}

# LEAF ROOTS
# A spine leaf root stands beside its row tap; a channel leaf root beside the tile driver on the far side of the
# channel or strip
set ::clock_leaf_nets {}
foreach group [lsort -dictionary [dict keys $groups]] {
  if {[string match spine* $group]} {
    set row [string range $group 5 end]
    set x [expr {$centre_x + 2.0}]
    set y [lindex $row_heights $row]
    set name clk_spine$row
  } else {
    foreach tile $tiles {
      if {[regsub -all {\D} [$tile getName] ""] eq $group} {
        lassign [dict get $drivers $tile] pin_x y row side
        set x [expr {$pin_x + 5.0 * $side}]
      }
    }
    set name clk_channel$group
  }
  set net [clock_buffer $name $::clock_upper_cell $x $y [lindex $row_nets $row]]
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_leaf_nets $net
  puts [format "Clock leaf %s: %d sinks, from row tap %d" [$net getName] [llength [dict get $groups $group]] $row]
}
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 62 "clk still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the root"
}

# PLACEMENT
# The upper part is legalized once and then fixed, so that later legalization moves the cells around it
global_connect
detailed_placement
foreach inst $::clock_upper_insts {
  $inst setPlacementStatus FIRM
}
foreach inst $::clock_upper_insts {
  lassign [inst_box $inst] x0 y0 x1 y1
  puts [format "Clock cell %-14s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x0 $y0]
}

# RULE
# The trunk and the branches carry twice the spacing on M6 and M7. Their width stays at the minimum: the kit allows
# only the widths of its width table on M6 and M7 (0.032, 0.16, 0.288 um and up) and its deck forbids an even
# multiple of 0.032 um (M6.W.3, M7.W.3), which every 0.064 um wire broke in a trial on top run 22's routed base.
create_ndr -name clock_upper -spacing {M6 0.064 M7 0.064}
foreach net $::clock_upper_nets {
  assign_ndr -ndr clock_upper -net [$net getName]
}

# TREE BUILDER NETS
# The tree builder makes trees only on the nets it is given: the leaf roots, every clock gate's output and the
# bridge clock mux's output, which carries pclk and in test mode clk. The trunk and branches above them are left
# as placed.
set ::clock_tree_nets [lmap net $::clock_leaf_nets {$net getName}]
lappend ::clock_tree_nets [[[[$block findInst u_bridge_clock_mux.u_select] findITerm Y] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend ::clock_tree_nets [$net getName]
    }
  }
}
# The tree builder splits the names at spaces itself, so they go as one string rather than a Tcl list
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::clock_tree_nets " "]]]
puts "Clock tree nets for the tree builder: [llength $::clock_tree_nets]"
