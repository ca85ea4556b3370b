source [file join [file dirname [info script]] jmm_tile.flow.sdc]

# FUNCTIONAL MODE
# Scan enable and test mode are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
