# Outline for 62% starting utilization, from the floorplan database after the scan swap. The
# cells counted are those of the scan netlist and the taps. The core keeps the plan's aspect
# ratio of 1.12 (74 x 66.15 um), in whole rows and sites, inside a margin of two rows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

set target 0.62
set aspect 1.12
set margin 0.54
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CORE
set core_area [expr {$cell_area / $target}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]

puts [format "Cells and taps %.1f um2" $cell_area]
puts [format "Core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%" $width $height $rows $sites \
  [expr {100.0 * $cell_area / ($width * $height)}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
