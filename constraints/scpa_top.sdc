# Top constraints for placement and routing

set constraints_dir constraints
if {[info exists ::env(PROJECT_DIR)]} {
  set constraints_dir [file join $::env(PROJECT_DIR) constraints]
}

# test_mode and scan_en stay free here, so that the functional and the shift paths are
# repaired in one run. Sign-off holds them by case analysis in each mode.
source [file join $constraints_dir scpa_top_functional.sdc]

# scan_clk: shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}
# scan_clk shares every tree with a functional clock behind the clock muxes, and only one of
# them runs in any mode, so the two are never timed against each other.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk seg_clk_* ring_clk}]
# Each lane's own muxes select its scan_clk pin whenever test_mode is high, so scan_clk at a
# lane's core_clk and ring_clk pins clocks nothing. The lane's timing view can't show that
# select, so stop scan_clk there. Left to run, it timed the lanes' ring inputs against the ring
# trunk and drew 197 hold buffers that no register needed.
set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
  [get_pins {lane_slot*.lane/core_clk lane_slot*.lane/ring_clk}]

# scan_clk: scan ports
source [file join $constraints_dir scpa_top_scan_ports.sdc]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 1000 [get_ports scan_en]

