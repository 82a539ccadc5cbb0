# Mode constraints of a final layout

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the committed mode SDC on the built tree. Its port budgets then take a reference pin
# near the mean clock arrival at every loaded corner, so one file serves all three.
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
source constraints/${design}_$mode.sdc

# Write the constraints as read, with a title above write_sdc's own header
set target $::env(VIEWS_DIR)/${design}_$mode.sdc
write_sdc -no_timestamp $target.body
set body [open $target.body]
set text [read $body]
close $body
file delete $target.body
set output [open $target w]
puts $output "# $design constraints, $mode mode, as read on the final layout at $::env(CORNERS)"
puts $output "# Written by make handoff from constraints/${design}_$mode.sdc; do not edit."
puts -nonewline $output $text
close $output
utl::info FLW 931 "Constraints of the $mode mode written to $target."
