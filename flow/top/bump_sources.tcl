read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# BUMPS
# Each rail has a bump every 50 um, VSS offset by half a pitch in both directions from VDD. A bump feeds every
# M9 strap of its net under its 16 um pad, at the pad's centre line and near both pad edges.
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

foreach {net_name offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x y0 y1
        if {abs($strap_x - $x) > $pad / 2.0} {
          continue
        }
        foreach point_y [list [expr {$y - 7.0}] $y [expr {$y + 7.0}]] {
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
  puts "# $net_name: [llength $points] points"
}
