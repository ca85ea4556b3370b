source $::env(CONSTRAINTS_DIR)/jmm_top.func.sdc

# The flow keeps scan_en free so that hold repair covers the shift paths as well
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test mode, where clk runs at the 10 ns of the shift mode, so the flow gives it ten cycles
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# The chain enters each tile through a lockup latch that passes its bit on the falling edge. Shift runs at 10 ns,
# so the tiles' scan inputs get ten cycles for setup like scan_en, and their hold stays at the launching edge.
set_multicycle_path 10 -setup -to [get_pins {g_tile*/scan_in[*]}]
set_multicycle_path 9 -hold -to [get_pins {g_tile*/scan_in[*]}]

# The APB bridge runs on pclk only in functional mode, where scan_en is held low, and on clk in test mode. No path
# from scan_en to a pclk register exists in either mode, so the flow leaves them out.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
# The same holds for scan_in, which shifts only in test mode
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks pclk]
