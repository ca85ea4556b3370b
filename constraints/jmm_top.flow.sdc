source $::env(CONSTRAINTS_DIR)/jmm_top.func.sdc

# The flow keeps scan_en free so that hold repair covers the shift paths as well
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test mode, where clk runs at the 10 ns of the shift mode, so the flow gives it ten cycles
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
