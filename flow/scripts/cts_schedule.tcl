# Skew schedule and repair after the clock tree

# Connect the clock muxes' scan_clk inputs, held off while the tree was built, through one clock
# buffer at the port. Sign-off wants a clock port to meet a single cell or a buffer, and the
# port's net would otherwise meet three muxes.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
$scan_net setSigType CLOCK
set port_box [$scan_port getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SCAN_PORT_CELL)] scan_clk_port_buffer]
$buffer setLocation [expr {max([$core xMin], min([$core xMax], ([$port_box xMin] + [$port_box xMax]) / 2))}] \
  [expr {max([$core yMin], min([$core yMax] - $row_height, [$port_box yMin]))}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $scan_net
set mux_net [odb::dbNet_create $block scan_clk_muxes]
$mux_net setSigType CLOCK
[$buffer findITerm Y] connect $mux_net
foreach pin $::held_scan_mux_pins {
  set split [string last "/" $pin]
  set mux [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  [$mux findITerm [string range $pin [expr {$split + 1}] end]] connect $mux_net
}
utl::info FLW 944 "Connected [llength $::held_scan_mux_pins] clock mux scan_clk inputs through scan_clk_port_buffer."

# Time the built tree with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/clock_schedule.tcl
source $::env(FLOW_SCRIPTS)/clock_delay.tcl

# Shorten the listed clocks' gated branches, then take out the balancing buffers that leave
# their other branches late
set_case_analysis 0 [get_ports test_mode]
set schedule_rows [schedule_rows $::env(SKEW_SCHEDULE) $::env(SKEW_SCHEDULE_LEVEL)]
foreach clock $::env(CLOCK_GATE_LIFT) {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      lift_clock_gates [[[$iterm getInst] findITerm Y] getNet] $::env(CLOCK_GATE_BYPASS_LOADS)
    }
  }
  foreach row $schedule_rows {
    if {[dict get $row clock] eq $clock && [dict get $row offset_ps] == 0} {
      trim_balance_buffers $clock [dict get $row group] $schedule_rows $::env(CLOCK_TRIM_LATE) \
        $::env(CLOCK_TRIM_EARLY) 4
    }
  }
}

# Delay each register group toward its offset, with the functional clocks alone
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
