source $::env(TOP_FLOW)/floorplan_util.tcl

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

# OUTLINE
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set ratio [expr {$die_width / $die_height}]
verdict [expr {$ratio >= 1.35 && $ratio <= 1.45}] [format "outline %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
set centre [expr {($die_left + $die_right) / 2.0}]

# TILES
set tiles [insts_of jmm_tile]
verdict [expr {[llength $tiles] == 16}] "[llength $tiles] tiles"
set columns {}
set rows {}
foreach inst $tiles {
  lassign [inst_box $inst] x0 y0 x1 y1
  set west [expr {$x1 <= $centre}]
  set wanted [expr {$west ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] "tile [$inst getName] [$inst getOrient] fixed, wanted $wanted"
  lappend columns [list $x0 $x1]
  lappend rows [list $y0 $y1]
}
set columns [lsort -unique -real -index 0 $columns]
set rows [lsort -unique -real -index 0 $rows]
verdict [expr {[llength $columns] == 4 && [llength $rows] == 4}] "tiles in [llength $columns] columns and [llength $rows] rows"

# CHANNELS
# Between the two tiles of each side, and between tile rows
foreach {left right} {0 1 2 3} {
  set gap [expr {[lindex $columns $right 0] - [lindex $columns $left 1]}]
  verdict [expr {$gap > 0 && $gap <= 8.0}] [format "channel between tile columns %d and %d: %.3f um" $left $right $gap]
}
for {set row 0} {$row < 3} {incr row} {
  set gap [expr {[lindex $rows [expr {$row + 1}] 0] - [lindex $rows $row 1]}]
  verdict [expr {$gap > 0 && $gap <= 8.0}] [format "channel between tile rows %d and %d: %.3f um" $row [expr {$row + 1}] $gap]
}

# SRAMS
set srams {}
foreach master_name {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} {
  set srams [concat $srams [insts_of $master_name]]
}
verdict [expr {[llength $srams] == 7}] "[llength $srams] SRAMs"
foreach inst $srams {
  lassign [inst_box $inst] x0 y0 x1 y1
  set wanted [expr {($x0 + $x1) / 2.0 < $centre ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] "SRAM [$inst getName] [$inst getOrient] fixed, wanted $wanted"
}
foreach {bank side} {u_opbank0 left u_opbank1 right u_wbank0_lo left u_wbank0_hi left u_wbank1_lo right u_wbank1_hi right} {
  set master_name [expr {[string match u_opbank* $bank] ? "fakeram7_64x256" : "fakeram_256x128"}]
  lassign [inst_box [sram_inst $master_name $bank]] x0 y0 x1 y1
  set found [expr {($x0 + $x1) / 2.0 < $centre ? "left" : "right"}]
  verdict [expr {$found eq $side}] "$bank in the $found column"
}
lassign [inst_box [sram_inst fakeram7_64x256 u_opbank0]] - low_bottom - -
lassign [inst_box [sram_inst fakeram7_64x256 u_opbank1]] - high_bottom - -
verdict [expr {$low_bottom < $high_bottom}] "operand banks at different heights, bank 0 below bank 1"

# MACRO-FREE PIN STRIPS
# The inner tiles' pin edges face the spine, and nothing but standard cells sits within 8 um of them
set strip $::env(PIN_STRIP_WIDTH)
set inner_left [lindex $columns 1 1]
set inner_right [lindex $columns 2 0]
foreach inst [concat $tiles $srams] {
  lassign [inst_box $inst] x0 y0 x1 y1
  set clear [expr {($x1 <= $inner_left || $x0 >= $inner_left + $strip - 0.01) && \
    ($x0 >= $inner_right || $x1 <= $inner_right - $strip + 0.01)}]
  verdict $clear "[$inst getName] clear of the pin strips"
}

# HOLD BUFFER STRIPS
# Only buffers and delay cells from hold repair may stand along the SRAM pin edges
set micron [$block getDbUnitsPerMicron]
foreach box [hold_strip_boxes] {
  lassign $box x0 y0 x1 y1
  set others 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [inst_box $inst] a0 b0 a1 b1
    if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|TAPCELL|FILLER|DECAP)} $master_name]} {
      incr others
    }
  }
  verdict [expr {$others == 0}] [format "hold strip %.2f %.2f %.2f %.2f holds %d other cells" $x0 $y0 $x1 $y1 $others]
  set kept 0
  foreach blockage [$block getBlockages] {
    lassign [inst_box $blockage] a0 b0 a1 b1
    if {$a0 <= $x0 + 0.01 && $b0 <= $y0 + 0.01 && $a1 >= $x1 - 0.01 && $b1 >= $y1 - 0.01} {
      set kept 1
    }
  }
  verdict $kept [format "hold strip %.2f %.2f %.2f %.2f under a placement blockage" $x0 $y0 $x1 $y1]
}

# PINS
# The flow places the pins after global placement. On the floorplan they are placed here, in memory only, by
# the flow's own constraints and layers.
set unplaced_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    incr unplaced_pins
  }
}
if {$unplaced_pins > 0} {
  puts "INFO $unplaced_pins pins unplaced, placed by $::env(IO_CONSTRAINTS)"
  source $::env(IO_CONSTRAINTS)
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

proc pin_side {bterm} {
  global die_left die_bottom die_right die_top
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [microns [$box xMin]]
      set y0 [microns [$box yMin]]
      set x1 [microns [$box xMax]]
      set y1 [microns [$box yMax]]
      if {[near $x0 $die_left]} { return [list west $layer] }
      if {[near $x1 $die_right]} { return [list east $layer] }
      if {[near $y0 $die_bottom]} { return [list south $layer] }
      if {[near $y1 $die_top]} { return [list north $layer] }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}

set rules {
  {^(op|wt|desc)_} west {M6}
  {^res_} east {M6}
  {^(clk|rst_n|pclk|presetn|test_mode)$|^(apb|scan)_} south {M5 M7}
}
set unmatched 0
set misplaced {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule_found 0
  foreach {pattern side layers} $rules {
    if {[regexp $pattern $name]} {
      set rule_found 1
      lassign [pin_side $bterm] found layer
      dict incr counts $side
      if {$found ne $side || $layer ni $layers} {
        lappend misplaced "$name $found $layer"
      }
    }
  }
  if {!$rule_found} {
    incr unmatched
    lappend misplaced "$name has no side"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides and layers ([dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south)"
foreach line [lrange $misplaced 0 19] {
  puts "  $line"
}

# ROUTING LAYERS
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signal layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
      incr high_signal
      break
    }
  }
}
verdict [expr {$high_signal == 0}] "$high_signal signal nets on M8 or M9"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set supply_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
set mesh [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
verdict $mesh "supply straps on [lsort [dict keys $supply_layers]]"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$core_area - $macro_area}]
puts [format "INFO core %.0f um2, macros %.0f um2, cells %.0f um2, %.1f%% of the free area" \
  $core_area $macro_area $cell_area [expr {100.0 * $cell_area / $free}]]

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
