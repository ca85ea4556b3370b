read_db $::env(TOP_ODB)

# PLACEMENT VIEW
# Macros, standard cells and pins, without the supply mesh and wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
# ROUTED VIEW
# Signal and clock wires as well, still without the supply mesh
if {[info exists ::env(TOP_IMAGE_ROUTED)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[info exists ::env(TOP_IMAGE_WIDTH)] ? $::env(TOP_IMAGE_WIDTH) : 2000}]
save_image -area $area -width $width $::env(TOP_IMAGE)
