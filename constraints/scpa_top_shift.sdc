# Top constraints, shift mode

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
# The segment clocks go straight to the lanes, whose own muxes select scan_clk. The lane's
# timing view can't show that select, so hold the segment clocks still instead.
set_case_analysis 0 [get_ports {seg_clk[*]}]
# For the same reason, stop scan_clk at the lanes' core_clk and ring_clk pins. It reaches them
# through the top's own muxes, but each lane's muxes pass its scan_clk pin instead.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
  [get_pins {lane_slot*.lane/core_clk lane_slot*.lane/ring_clk}]

# Constant cell-word bits
# The I-pool cells (0 to 31) only take the states off, +I and -I, so bit 2 of their states is
# tied low inside each lane and the lane's timing view has no arc to those pins.
for {set lane 0} {$lane < 8} {incr lane} {
  for {set cell 0} {$cell < 32} {incr cell} {
    set_case_analysis 0 [get_ports "cell_word_$lane\[[expr {6 * $cell + 2}]\] cell_word_$lane\[[expr {6 * $cell + 5}]\]"]
  }
}

source [file join $constraints_dir scpa_common.sdc]

# Derate the table SRAMs
# The SRAM view is typical only, so its arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

source /opt/signoff/sdc.tcl

# scan_clk: scan ports
source [file join $constraints_dir scpa_top_scan_ports.sdc]

# scan_clk: functional ports
# The test controller drives and samples the functional ports on scan_clk, with the same
# budget as the chains.
set shift_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid ring_in_data[*] ring_in_valid}]
set shift_outputs [get_ports {ring_out_data[*] ring_out_valid cell_word_*}]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 1000 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# Raw resets
# Each raw reset stays asynchronous in shift mode and enters through a two-stage reset
# synchronizer, so bound it like a crossing.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
