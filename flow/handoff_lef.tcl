read_db $::env(HANDOFF_ODB)

# OBSTRUCTIONS
# The abstract blocks each occupied layer over the block's bounding box, which stops short of the die (by 1.5 um at
# the north edge in top run 17) and would leave a channel over the block. Obstructions over the whole die, made in
# this session only, take the blockage to the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name $::env(HANDOFF_BLOCKED_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
