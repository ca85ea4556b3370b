# Timing view of one corner, and the abstract LEF with the slow view. Only this corner's Liberty
# is loaded, since with several the fast view takes the slow clock-to-output times. The SDC
# gives no driving cell to the clock port, which would otherwise add its delay to every arc.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# A view of the placed tile lets the top start before the tile is routed
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built [expr {$stage eq "6_final"}]
read_sdc $::env(TILE_SDC)
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max
report_worst_slack -min

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name jmm_tile_$corner $::env(VIEW_DIR)/jmm_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/jmm_tile.lef
}
