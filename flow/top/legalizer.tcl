# LEGALIZER REACH
# A gated branch of the tree can have sinks on both sides of a tile, and the builder then leaves its buffer on the
# tile's top edge, outside every row; repair after global routing leaves wire buffers over the tiles. Both lie
# beyond the legalizer's default reach of 500 sites and 100 rows, so every legalization from the tree on may move
# cells further.
if {![llength [info commands ::detailed_placement_near]]} {
  rename ::detailed_placement ::detailed_placement_near
  proc ::detailed_placement {args} {
    ::detailed_placement_near -max_displacement {2000 400} {*}$args
  }
}
