# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals route on M1-M7, so supply stays on the cell rails, M5 straps and the M8/M9 mesh. M6 and M7 carry
# only via stacks, kept two cuts deep so the tracks that cross the tiles stay open.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 6.5 -pitch 16.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -max_columns 2
# Default cut arrays between M8 and M9 break the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile brings its supply on M5 straps, joined straight to the M8 straps above
define_pdn_grid -macro -name tiles -cells jmm_tile -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M8} -max_rows 2 -max_columns 2

# SRAMS
# SRAM supply pins are M4 rails across the macro, picked up by M5 straps joined to the M8 straps
define_pdn_grid -macro -name srams -cells {fakeram7_64x256 fakeram_256x128 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -max_rows 2 -max_columns 2
