source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk reaches no register while the test clock mux selects clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# TEST CONTROLS
# Test mode: every chain, the APB bridge included, runs on clk; scan_en stays free so shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]
# The AO22 of the bridge clock mux keeps an unconditional arc from its pclk input, which case analysis leaves
# enabled, so pclk would also clock the bridge. Test mode cuts that arc.
set_disable_timing -from A1 -to Y [get_cells u_bridge_clock_mux.u_select]

# PORT GROUPS
set data_inputs [get_ports {op_tvalid op_tdata[*] wt_tvalid wt_tdata[*] wt_tdest[*] desc_tvalid desc_tdata[*] res_credit rst_n presetn scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {op_tready wt_tready desc_tready res_valid res_data[*] res_tag[*] res_eos res_last scan_out[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $data_outputs
set_load 10 $apb_outputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get twice the margin
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORTS
# In test mode the APB ports are sampled and driven by the bridge on clk
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -min 0 $data_inputs
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_output_delay {*}$core_outside -min 0 $data_outputs
set_output_delay {*}$core_outside -max 4000 $data_outputs
set_input_delay {*}$core_outside -min 0 $apb_inputs
set_input_delay {*}$core_outside -max 4500 $apb_inputs
set_output_delay {*}$core_outside -min 0 $apb_outputs
set_output_delay {*}$core_outside -max 4500 $apb_outputs
