# Timing view of one corner, and the abstract LEF with the slow view. Only this corner's Liberty is loaded,
# since with several the fast view takes the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# The constraints leave out the driver on the clock ports, which would add its delay to every arc
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name jmm_top_$corner $::env(VIEW_DIR)/jmm_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/jmm_top.lef
}
