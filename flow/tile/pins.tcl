# Every pin is on the west edge on M4, grouped by function and spread evenly over the edge.
# Activation bytes come first from the top, in PE row order, since byte i feeds PE row i; the
# partial sums leave at the bottom, next to the last PE row.

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set groups [list \
  [bus_bits act_data*] \
  [concat [bus_bits act_valid] [bus_bits act_bsel]] \
  [concat [bus_bits wt_valid] [bus_bits wt_bsel] [bus_bits wt_row*] [bus_bits wt_data*]] \
  [concat [bus_bits clk] [bus_bits rst_n]] \
  [concat [bus_bits scan_en] [bus_bits test_mode] [bus_bits scan_in*] [bus_bits scan_out*]] \
  [lreverse [bus_bits psum_data*]]]

# TRACKS
set pin_layer M4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set edge_margin [expr {round(1.0 * $dbu)}]
set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  if {$y >= [$die yMin] + $edge_margin && $y <= [$die yMax] - $edge_margin} {
    lappend tracks $y
  }
}
set tracks [lreverse $tracks]

# A gap of four pin slots separates the groups
set gap_slots 4
set pin_count 0
foreach group $groups {
  incr pin_count [llength $group]
}
set slots [expr {$pin_count + $gap_slots * ([llength $groups] - 1)}]
set track_step [expr {[llength $tracks] / $slots}]
puts "West edge: $pin_count pins, one every $track_step tracks of $pin_layer"

# PLACEMENT
set slot 0
foreach group $groups {
  foreach name $group {
    set y [expr {double([lindex $tracks [expr {$slot * $track_step}]]) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.144 0.024} -force_to_die_boundary
    incr slot
  }
  incr slot $gap_slots
}
