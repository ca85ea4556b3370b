source /opt/signoff/sdc.tcl

# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN SHIFT MODE
# Scan enable and test mode are high while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set data_inputs [get_ports {rst_n act_* wt_* scan_in*}]
set data_outputs [get_ports {psum_data* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 $data_outputs

# PORT BUDGETS
# A chain passes from one tile to the next through the top, which takes 4 ns of the 10 ns
# shift cycle each way. The minimum of 0 leaves the hold margin to the tile.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
