set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

# WEST EDGE
# Operand, weight and descriptor streams come from the abutting DMA block
set_io_pin_constraint -pin_names {op_* wt_* desc_*} -region left:*

# EAST EDGE
set_io_pin_constraint -pin_names {res_*} -region right:*

# SOUTH EDGE
# clk enters under the spine, where its tree starts
set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$centre - 4.0}]-[expr {$centre + 4.0}]
set_io_pin_constraint -pin_names {rst_n pclk presetn apb_* scan_* test_mode} -region bottom:*
