set ::flow_times_scan 1
source $::env(CONSTRAINTS_DIR)/jmm_top.func.sdc

# The flow keeps scan_en free so that hold repair covers the shift paths as well
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test mode, where clk runs at the 10 ns of the shift mode, so the flow gives it ten cycles.
# The scan shift simulation asserts both, in scripts/scan_shift.py as test_mode_only and shift_period.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

# The tiles' scan inputs shift only in test mode, where clk runs at the 10 ns of the shift mode. A bit launched on
# the rising edge gets ten cycles for setup, like scan_en; one that a lockup latch launches on the falling edge
# meets the next rising edge 5 ns later at the shift period, so it gets five cycles, 4.5 ns. Each tile's scan_in[0]
# comes from such a latch, and on the first tile of a chain the latch passes scan_in on while it is open, a path
# launched on the rising edge by the port's input delay. The hold checks stay at the launching edge. The scan shift
# simulation asserts both windows at every tile's scan_in pins, in scripts/scan_shift.py as shift_period.
set_multicycle_path 10 -setup -rise_from [get_clocks clk] -to [get_pins {g_tile*/scan_in[*]}]
set_multicycle_path 9 -hold -rise_from [get_clocks clk] -to [get_pins {g_tile*/scan_in[*]}]
set_multicycle_path 5 -setup -fall_from [get_clocks clk] -to [get_pins {g_tile*/scan_in[*]}]
set_multicycle_path 4 -hold -fall_from [get_clocks clk] -to [get_pins {g_tile*/scan_in[*]}]

# The scan inputs reach the tiles through the lockup latches ahead of them, and the tiles capture that data only
# in test mode at the 10 ns shift period, which the scan shift simulation asserts at every tile's scan_in pins.
# Setup gets ten cycles, so that the latch's opening edge at half a cycle does not keep hold repair from
# buffering the port; hold stays at the launching edge.
set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]

# The APB bridge runs on pclk only in functional mode, where scan_en is held low, and on clk in test mode. No path
# from scan_en to a pclk register exists in either mode, so the flow leaves them out.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
# The same holds for scan_in, which shifts only in test mode
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks pclk]
