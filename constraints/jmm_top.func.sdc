source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# TEST CONTROLS
# Functional mode: the APB bridge runs on pclk through the test clock mux
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# The AO22 of the bridge clock mux keeps an unconditional arc from its clk input, which case analysis leaves
# enabled, so clk would also clock the bridge. Functional mode cuts that arc.
set_disable_timing -from B1 -to Y [get_cells u_bridge_clock_mux.u_select]

# PORT GROUPS
set stream_inputs [get_ports {op_tvalid op_tdata[*] wt_tvalid wt_tdata[*] wt_tdest[*] desc_tvalid desc_tdata[*]}]
set stream_outputs [get_ports {op_tready wt_tready desc_tready}]
set result_inputs [get_ports res_credit]
set result_outputs [get_ports {res_valid res_data[*] res_tag[*] res_eos res_last}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_controls [get_ports {rst_n scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The hand-off timing views are written without a driver on the clock ports, which would add its delay to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 4 $stream_outputs
set_load 10 $result_outputs
set_load 10 $apb_outputs
set_load 10 $scan_outputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get twice the margin
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# STREAM PORTS
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_output_delay {*}$core_outside -max 400 $stream_outputs

# RESULT LINK
set_input_delay {*}$core_outside -min 0 $result_inputs
set_input_delay {*}$core_outside -max 500 $result_inputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_output_delay {*}$core_outside -max 500 $result_outputs

# CORE RESET AND TEST PORTS
set_input_delay {*}$core_outside -min 0 $core_controls
set_input_delay {*}$core_outside -max 500 $core_controls
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$core_outside -max 500 $scan_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
set_input_delay {*}$apb_outside -max 500 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs

# CLOCK CROSSINGS
# The APB request crosses to clk as a four-phase handshake: req is synchronized, and address and write data stay
# stable while req is high. One clk period bounds the wires so the synchronizer and the data arrive together.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, read data and core reset state return to pclk the same way, held until req falls
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PATHS
# The scan flops keep an unconditional check at SI beside their scan_en-conditioned ones, so case analysis leaves
# the shift paths timed at 1 GHz. With scan_en low no flop takes SI, and a tile's scan inputs reach only its scan
# flops' SI pins, so these paths carry no functional data (scripts/scan_paths.py proves both on the netlists). The
# exceptions stay inside each clock, so that the crossings between clk and pclk keep their bounds above. The flow's
# SDC sets flow_times_scan and keeps the paths, for hold repair on the shift paths. They follow the port budgets
# because at_mean_arrival reads each register's clock tags, which then list every SI pin (hours on a flat read).
if {![info exists ::flow_times_scan]} {
  foreach clock {clk pclk} {
    set scan_inputs [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "lib_pin_name == SI"]
    set_false_path -from [get_clocks $clock] -to $scan_inputs
  }
  set_false_path -from [get_clocks clk] -to [get_pins {g_tile*/scan_in[*]}]
  # Every latch of the top is a scan lockup latch whose outputs reach only scan inputs, tile scan inputs and scan
  # outputs (scripts/scan_paths.py proves it), so its data input carries no functional data either
  set lockup_inputs [get_pins -of_objects [all_registers -level_sensitive] -filter "direction == input && lib_pin_name == D"]
  set_false_path -from [get_clocks clk] -to $lockup_inputs
}
