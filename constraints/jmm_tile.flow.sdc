source /opt/signoff/sdc.tcl

# CLOCK
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set data_inputs [get_ports {rst_n act_* wt_* scan_en test_mode scan_in*}]
set data_outputs [get_ports {psum_data* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 4 $data_outputs

# PORT BUDGETS
# Every port meets a register of the top within one cycle and up to 200 um of repeated wire.
# The top takes 600 ps of the cycle for its register, that wire and the 40 ps of skew between
# the levels, so the tile keeps 370 ps after the uncertainty for the path from its own register.
# The minimum of 0 leaves the hold margin of both sides to the tile.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
