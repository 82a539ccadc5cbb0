# Top outline

# Bar the dont-use cells here too, since the floorplan's own timing repair does not
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Measure the top's own cells and the SRAMs, and find the lane
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$master getName] {
    scpa_lane { set lane $master }
    fakeram7_* {
      set sram_area [expr {$sram_area + $area}]
      set sram_height [expr {double([$master getHeight]) / $dbu}]
    }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Set the length from the lane pitch
set pitch [expr {$lane_width + $::env(TOP_CHANNEL)}]
set length [expr {8 * $pitch}]

# Size the band from the top region, counting the eight channels once
set row_height 0.270
set region [expr {($cell_area * $::env(TOP_GROWTH) + $sram_area) / $::env(TOP_UTILIZATION)}]
set channel_area [expr {8 * $::env(TOP_CHANNEL) * $lane_height}]
set margin $::env(TOP_MARGIN)
set band [expr {ceil(($region - $channel_area) / $length / $row_height) * $row_height + $margin}]

# Keep room under the SRAMs for the wires that pass a pair, since only M6 crosses over them
set clearance [expr {ceil(($sram_height + $::env(SRAM_CLEARANCE)) / $row_height) * $row_height + $margin}]
set band [expr {max($band, $clearance)}]

# Raise the lanes off the south edge, where each cell-word and seg_clk port meets its lane pin
# through a short stub, so that every join has a wire for extraction
set height [expr {$::env(LANE_RISE) + $lane_height + $band}]

# Start the rows at the south edge under the lanes, and stop them below a margin on the north
# edge, which holds the pins and keeps the last rail inside the die
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $length $height]
set ::env(CORE_AREA) [format "0 0 %.3f %.3f" $length [expr {$height - $margin}]]

utl::info FLW 940 [format "Top cell area %.1f um2, SRAMs %.1f um2, region %.1f um2." \
  $cell_area $sram_area $region]
utl::info FLW 941 [format "Lane %.3f x %.3f um at pitch %.3f um, band %.3f um." \
  $lane_width $lane_height $pitch $band]
utl::info FLW 942 [format "Die %.3f x %.3f um, strip ratio %.2f." \
  $length $height [expr {$length / $height}]]
