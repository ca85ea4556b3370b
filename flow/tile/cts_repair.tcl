# Port budgets count from the mean clock arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
