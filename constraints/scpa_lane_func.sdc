# Lane constraints, functional mode

set constraints_dir constraints
if {[info exists ::env(PROJECT_DIR)]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}

# Hold the test controls
# test_mode is low in functional mode, so every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every flop loads D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The test controller parks the chain inputs while scan_en is low, and no flop reads them then.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $constraints_dir scpa_lane_functional.sdc]
source [file join $constraints_dir scpa_lane_pointer.sdc]

# Scan outputs
# The chain ends toggle with functional data that nobody samples outside shift. Bound them
# like asynchronous outputs so that the wires to the pins are still buffered.
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
