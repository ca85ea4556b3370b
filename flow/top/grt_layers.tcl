source $::env(TOP_FLOW)/legalizer.tcl

# CLOCK LAYERS
# The clock nets above the leaf nets route on M6 and M7 alone. On the platform's M4 to M7 the router took each row
# branch of the clock structure around the tiles on M4 and M5, 390 to 410 um of guides for 242 um, since M6 over
# the tiles is full of tile-to-spine wires, and the tile drivers arrived over 77.6 ps on the global routes. On M6
# and M7 the branches ran straight over the tiles and the drivers arrived within 24.1 ps (top run 23). The range
# holds for every clock net that drives no register, so the leaf trees' upper nets move up as well.
set_routing_layers -clock M6-M7

# LAYER ADJUSTMENT
# Over the tiles only M6 and M7 carry the top's wires, and the west pins enter over the outer tiles on M6. With the
# platform's 25% reserve on every layer, 22 GCell edges at the west pin edge stayed over capacity after 30 extra
# iterations on the floorplan of the 62% tile (top run 25), while M6 and M7 were 17.6% and 6.4% used. M6 and M7
# keep a 10% reserve.
set_global_routing_layer_adjustment M6-M7 0.10
