source $::env(TOP_FLOW)/floorplan_util.tcl

set block [ord::get_db_block]
lassign [list [microns [[$block getCoreArea] xMin]] [microns [[$block getCoreArea] yMin]] \
  [microns [[$block getCoreArea] xMax]] [microns [[$block getCoreArea] yMax]]] core_left core_bottom core_right core_top

# Positions go on the M4 track pitch in y, so that tile and SRAM pins meet the top's tracks
proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# TILE GRID
# Tile t = 4g + q: column q is the K-slice (west to east), row g the column group (south to north).
# West tiles are mirrored so every tile pin edge faces the spine.
set tiles [insts_of jmm_tile]
if {[llength $tiles] != 16} {
  utl::error FLW 2 "expected 16 jmm_tile instances, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel $::env(TILE_CHANNEL)
# The core snaps to whole rows, which can leave the row channels a little under the nominal width
set row_channel [expr {min($channel, ($core_top - $core_bottom - 4 * $tile_height) / 3.0)}]
set grid_height [expr {4 * $tile_height + 3 * $row_channel}]
set grid_bottom [snap [expr {$core_bottom + ($core_top - $core_bottom - $grid_height) / 2.0}] 0.048 up]

set column_x [list \
  [snap $core_left 0.054 up] \
  [snap [expr {$core_left + $tile_width + $channel}] 0.054 down] \
  [snap [expr {$core_right - 2 * $tile_width - $channel}] 0.054 up] \
  [snap [expr {$core_right - $tile_width}] 0.054 down]]
set row_y [list $grid_bottom]
for {set g 1} {$g < 4} {incr g} {
  lappend row_y [snap [expr {[lindex $row_y end] + $tile_height + $row_channel}] 0.048 down]
}

foreach inst $tiles {
  if {![regexp {(\d+)\D*$} [$inst getName] -> t]} {
    utl::error FLW 3 "no tile index in [$inst getName]"
  }
  set q [expr {$t % 4}]
  set g [expr {$t / 4}]
  place_fixed $inst [lindex $column_x $q] [lindex $row_y $g] [expr {$q < 2 ? "MY" : "R0"}]
}

# SPINE
# Two SRAM columns with their pins facing the central logic column, each an 8 um pin strip away from the inner
# tiles. Bank 0 sits on the left and bank 1 on the right. The operand banks sit at opposite ends, so a 33 um
# macro always faces a 17 um one across the centre, and the descriptor queue sits at mid height beside the
# scheduler.
set strip $::env(PIN_STRIP_WIDTH)
set spine_left [expr {[lindex $column_x 1] + $tile_width + $strip}]
set spine_right [expr {[lindex $column_x 2] - $strip}]
set column_top [expr {[lindex $row_y 3] + $tile_height}]

proc stack_column {insts bottom top} {
  set used 0.0
  foreach inst $insts {
    set used [expr {$used + [microns [[$inst getMaster] getHeight]]}]
  }
  set gap [expr {($top - $bottom - $used) / ([llength $insts] - 1)}]
  set positions {}
  set y $bottom
  foreach inst $insts {
    lappend positions [snap $y 0.048 up]
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $gap}]
  }
  return $positions
}

set left_column [list \
  [sram_inst fakeram7_64x256 u_opbank0] \
  [sram_inst fakeram_256x128 u_wbank0_lo] \
  [sram_inst fakeregfile_32x46 u_descq] \
  [sram_inst fakeram_256x128 u_wbank0_hi]]
set right_column [list \
  [sram_inst fakeram_256x128 u_wbank1_lo] \
  [sram_inst fakeram_256x128 u_wbank1_hi] \
  [sram_inst fakeram7_64x256 u_opbank1]]

set top_limit [expr {$column_top - 0.048}]
set left_y [stack_column $left_column [lindex $row_y 0] $top_limit]
# The descriptor register file draws its whole supply current at its centre in the drop analysis, and the grid's
# M8 pairs straddle the tile rows' centre lines: its centre goes on the centre line of tile row 2, between the
# weight banks around it. It keeps 6 um from each of them, since pdngen cannot strap a narrower channel between
# the macros' halos (PDN-0179 at 4.2 um); that can move it off the centre line by up to the pair's half width.
set descq_gap 6.0
set descq_height [microns [[[lindex $left_column 2] getMaster] getHeight]]
set descq_y [snap [expr {min([lindex $row_y 2] + $tile_height / 2.0 - $descq_height / 2.0, \
  [lindex $left_y 3] - $descq_gap - $descq_height)}] 0.048 down]
set below_top [expr {[lindex $left_y 1] + [microns [[[lindex $left_column 1] getMaster] getHeight]]}]
set descq_offset [expr {$descq_y + $descq_height / 2.0 - [lindex $row_y 2] - $tile_height / 2.0}]
if {$descq_y < $below_top + $descq_gap || abs($descq_offset) > 2.3} {
  utl::error FLW 4 "descriptor register file at $descq_y does not fit between its neighbours"
}
lset left_y 2 $descq_y
foreach inst $left_column y $left_y {
  place_fixed $inst [snap $spine_left 0.054 up] $y MY
}
foreach inst $right_column y [stack_column $right_column [lindex $row_y 0] $top_limit] {
  set width [microns [[$inst getMaster] getWidth]]
  place_fixed $inst [snap [expr {$spine_right - $width}] 0.054 down] $y R0
}

# HOLD BUFFER STRIPS
# Kept empty through placement and freed before the tree, so that hold repair finds room at the SRAM pins
foreach box [hold_strip_boxes] {
  create_blockage -region $box
}

foreach inst [concat $tiles $left_column $right_column] {
  lassign [inst_box $inst] x0 y0 x1 y1
  puts [format "placed %-48s %-16s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] $x0 $y0 $x1 $y1]
}
