source $::env(TOP_FLOW)/floorplan_util.tcl

# Clock insertion inside the tile at one corner, midway between the earliest and the latest register, from
# the rising arcs of the tile view's clock pin
proc tile_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $text -> time]} {
      utl::error FLW 30 "no ${kind}_clock_tree_path in $liberty"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Top registers' mean arrival against the arrival at the tile registers (clock pin plus the tile's own
# insertion), in ps for each corner
proc report_tile_clock {} {
  set insertion [dict create slow [tile_insertion $::env(TILE_LIB_SLOW)] fast [tile_insertion $::env(TILE_LIB_FAST)]]
  lassign [::clock_arrival::measure clk] name pins means
  set spread {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend spread $corner [expr {$time * 1e12}]
    }
  }
  set tile_arrivals {}
  foreach inst [insts_of jmm_tile] {
    set vertex [lindex [[get_pins "[$inst getName]/clk"] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    dict for {corner time} [dict get $times clk] {
      dict lappend tile_arrivals $corner [expr {$time * 1e12 + [dict get $insertion $corner]}]
    }
  }
  dict for {corner mean} $means {
    set top [dict get $spread $corner]
    set tiles [dict get $tile_arrivals $corner]
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    puts [format "TILE CLOCK %s: top registers %.1f to %.1f ps (mean %.1f), tile registers %.1f to %.1f ps (mean %.1f, insertion %.1f), tile mean - top mean %.1f ps" \
      $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [expr {$mean * 1e12}] \
      [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] $tile_mean [dict get $insertion $corner] \
      [expr {$tile_mean - $mean * 1e12}]]
  }
}
