source [file join [file dirname [info script]] jmm_tile.flow.sdc]

# FUNCTIONAL MODE
# Scan enable and test mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# CLOCK DRIVER
# Kept out of the flow SDC, from which the tile's timing views are written
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
