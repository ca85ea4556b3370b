source $::env(TOP_FLOW)/floorplan_util.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 PAIRS ON THE TILE ROWS
# The drop analysis draws a macro's whole current at the centre of each of its supply pins, so a tile's current
# enters its M5 straps at the tile's centre line, 0.12 um straps at 3.9 ohm/um. A VSS and a VDD strap on M8 straddle
# each tile row's centre line, eight pairs to a tile row. pdngen puts the first strap (VSS) of a pair at the offset
# from the core's edge, and the VDD strap one width and one spacing above it. With four pairs of 1.6 um and M9 at
# 1.6 um on an 8 um pitch the corner tiles dropped 2.9% on VSS against the bump map of the integration notes (probe
# on top run 17's placement), 1.9% with this grid. M8 and M9 carry no signals, and the deck allows 2 um at most.
set m8_width 1.8
set m8_spacing 1.0
set block [ord::get_db_block]
set core_bottom [microns [[$block getCoreArea] yMin]]
set tile_centres {}
foreach inst [insts_of jmm_tile] {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend tile_centres [format %.3f [expr {($y0 + $y1) / 2.0}]]
}
set tile_centres [lsort -real -unique $tile_centres]
if {[llength $tile_centres] != 4} {
  utl::error FLW 40 "expected four tile row centres, found $tile_centres"
}
set m8_pitch [expr {([lindex $tile_centres 1] - [lindex $tile_centres 0]) / 8.0}]
set m8_offset [expr {fmod([lindex $tile_centres 0] - $core_bottom - ($m8_width + $m8_spacing) / 2.0, $m8_pitch)}]
puts [format "M8 pairs: pitch %.3f um, offset %.3f um, centre lines %s" $m8_pitch $m8_offset $tile_centres]

# CORE GRID
# Signals route on M1-M7, so supply stays on the cell rails, M5 straps and the M8/M9 mesh. M6 and M7 carry
# only via stacks, six cuts deep so the tracks that cross the tiles stay open.
# The deck wants 45 nm between V6 cuts, and pdngen's default arrays stand 34 nm apart, so every stack through M6
# and M7 gets a cut pitch of 0.078 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 2
# Default cut arrays between M8 and M9 break the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile brings its supply on M5 straps, joined straight to the M8 straps above
define_pdn_grid -macro -name tiles -cells jmm_tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 2

# SRAMS
# SRAM supply pins are M4 rails across the macro, picked up by M5 straps joined to the M8 straps
define_pdn_grid -macro -name srams -cells {fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 2

# DESCRIPTOR REGISTER FILE
# 6.5 mW in 6 x 17 um: its centre sits on a tile row's centre line (macro_place.tcl), under an M8 pair, and wide
# M5 straps at half the pitch carry its current down. The stacks stop at eight cuts, since twelve made M6 pads
# wider than the deck's 640 nm (M6.W.2, top run 17).
define_pdn_grid -macro -name regfile -cells fakeregfile_32x46 -voltage_domains CORE -halo {1 1 1 1} \
  -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
