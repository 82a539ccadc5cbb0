# Lane outline

# Bar the dont-use cells here too, since the floorplan's own timing repair does not
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Bound the FIFO's write pointer now that its synchronizers are scan flops
source $::env(PROJECT_DIR)/constraints/scpa_lane_pointer.sdc

# Measure the cell area with the scan flops in place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for growth at the target utilization, at the chosen width
set row_height 0.270
set core_width $::env(LANE_CORE_WIDTH)
set core_area [expr {$cell_area * $::env(LANE_GROWTH) / $::env(LANE_UTILIZATION)}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Leave a margin without rows or straps, which holds the pins
set margin $::env(LANE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 910 [format "Lane cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um." \
  $cell_area $core_width $core_height $die_width $die_height]
