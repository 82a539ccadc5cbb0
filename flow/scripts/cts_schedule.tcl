# Skew schedule and repair after the clock tree

# Connect the clock muxes' scan_clk inputs, held off while the tree was built
set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_clk] getNet]
$scan_net setSigType CLOCK
foreach pin $::held_scan_mux_pins {
  set split [string last "/" $pin]
  set mux [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  [$mux findITerm [string range $pin [expr {$split + 1}] end]] connect $scan_net
}
utl::info FLW 974 "Connected [llength $::held_scan_mux_pins] clock mux scan_clk inputs."

# Time the built tree with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/clock_schedule.tcl
source $::env(FLOW_SCRIPTS)/clock_delay.tcl

# Delay each register group toward its offset, with the functional clocks alone
set_case_analysis 0 [get_ports test_mode]
apply_clock_schedule $::env(SKEW_SCHEDULE_LEVEL) $::env(SKEW_SCHEDULE) $::env(CLOCK_DELAY_CELL) 12
unset_case_analysis [get_ports test_mode]
detailed_placement

# Repair setup and hold at both corners on the scheduled tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
