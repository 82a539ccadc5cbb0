# Timing report of the global-routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# Read the source constraints again where a trial times the layout at another grade
if {[info exists ::env(GRT_REPORT_SDC)] && $::env(GRT_REPORT_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(GRT_REPORT_SDC)
}
set out $::env(GRT_REPORT_DIR)
file mkdir $out

# Route again as the flow did, since a database read back holds guides that the wire estimate can't use
source $::env(FASTROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing -spef_file $out/5_1_grt.spef
write_verilog $out/5_1_grt.v

# Report the worst slack of each side and corner (STA works in seconds)
set figures [open $out/figures.txt w]
foreach {corner side} {slow max slow min fast min} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
  puts $figures [format "%s %s worst_slack_ps %.1f total_negative_slack_ps %.1f" \
    $corner $side [expr {$slack * 1e12}] [expr {$total * 1e12}]]
}
close $figures
puts [exec cat $out/figures.txt]

# Write the worst path to each endpoint, for the path classes
report_checks -scenes slow -path_delay max -group_path_count $::env(GRT_REPORT_PATHS) -endpoint_path_count 1 \
  -fields {fanout cap slew} -format json > $out/setup_slow.json
report_checks -scenes fast -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format json > $out/hold_fast.json
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/setup_slow.paths
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/hold_fast.paths
