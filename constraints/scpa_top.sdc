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

# scan_clk: scan ports
source [file join $constraints_dir scpa_top_scan_ports.sdc]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 1000 [get_ports scan_en]

