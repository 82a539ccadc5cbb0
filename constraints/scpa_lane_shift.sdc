# Lane constraints, shift mode

set constraints_dir constraints
if {[info exists ::env(PROJECT_DIR)]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}

# Create the shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls
# test_mode is high in shift mode, so every clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift, so every flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir scpa_common.sdc]
source /opt/signoff/sdc.tcl

# scan_clk: scan ports
source [file join $constraints_dir scpa_lane_scan_ports.sdc]

# scan_clk: functional ports
# The test controller drives and samples the functional ports on scan_clk, with the same
# budget as the chains.
set shift_inputs [get_ports {lane_valid lane_data[*] ring_in_data[*] ring_in_valid}]
set shift_outputs [get_ports {ring_out_data[*] ring_out_valid cell_word[*]}]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 1000 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# Raw resets
# Each raw reset stays asynchronous in shift mode and enters through a two-stage reset
# synchronizer, so bound it like a crossing.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]

# Synchronizer data inputs
# Shift mode holds scan_en high, so every scan flop loads SI and the Gray pointer's path into
# the synchronizers' first stages is never captured; the scan shift simulation shifts through
# these flops with their D inputs toggling. Its hold is left out here, because functional mode
# bounds the same path to 130 ps, which leaves no room for the 25 ps of hold buffers that
# shift mode would want (lane-final-6).
set_false_path -hold -to [get_pins {read_side.g_write_gray_sync*.sync.stage1*/D read_side.g_write_gray_fall_sync*.sync.stage1*/D}]
