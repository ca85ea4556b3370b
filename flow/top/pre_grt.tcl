source $::env(TOP_FLOW)/legalizer.tcl

# CLOCK LAYERS
# The tree is balanced on placement estimates of M5 wire. Routed on M2 and M3 through the spine's crowded central
# column, gated branches there came out up to 130 ps later than estimated (probe on top run 17's placement), so
# clock nets route on M5 to M7, which carry little else.
set_routing_layers -clock M5-M7
