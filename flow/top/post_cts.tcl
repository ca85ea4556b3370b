# PORT BUDGETS
# Port delays count from the mean clock arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/jmm_top.flow.sdc
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
