# Global route of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set report $::env(ROUTE_REPORT)

# Route without timing repair, so the overflow shows the floorplan as placed
pin_access
global_route -congestion_report_file [file rootname $report].congestion.rpt \
  -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion -verbose
orfs_write_db $::env(RESULTS_DIR)/3_7_place_grt.odb

# Time the placed design on the routed wires
estimate_parasitics -global_routing
set figures [open $report w]
foreach {corner side} {slow max slow min fast min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts $figures [format "%s %s worst_slack_ps %.1f total_negative_slack_ps %.1f" \
    $corner $side [expr {$slack * 1e12}] [expr {$total * 1e12}]]
}
close $figures
puts [exec cat $report]
report_checks -scenes slow -path_delay max -group_path_count 1 -digits 1
