source $::env(TOP_FLOW)/floorplan_util.tcl

# HOLD BUFFER STRIPS
# The strips along the SRAM pin edges open now, for the hold buffers of the repair after the tree
set block [ord::get_db_block]
set strips [hold_strip_boxes]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set found [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  foreach strip $strips {
    set match 1
    foreach a $found b $strip {
      if {abs($a - $b) > 0.06} {
        set match 0
      }
    }
    if {$match} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}
