# Timing report of one stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement
set report $::env(REPORT_FILE)

# Report setup at the slow corner and hold at both, one line a figure (STA works in seconds)
set figures [open $report w]
foreach {corner side} {slow max slow min fast min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts $figures [format "%s %s worst_slack_ps %.1f total_negative_slack_ps %.1f" \
    $corner $side [expr {$slack * 1e12}] [expr {$total * 1e12}]]
}

# Count cells and area, fill, decap and taps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $figures [format "cells %d cell_area_um2 %.1f" $cells $area]
close $figures
puts [exec cat $report]

# Show the worst setup paths at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > [file rootname $report].paths
report_checks -scenes slow -path_delay max -group_path_count 1 -digits 1
