# Lane functional clocks, budgets and crossings

# Take the speed grade's core period
# A grade's sign-off configuration sources its grade file first. The flow names the grade in
# SPEED_GRADE, and the base grade applies otherwise.
if {![info exists core_period]} {
  set grade base
  if {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
  }
  source [file join $constraints_dir grade_$grade.sdc]
}
# Setup uncertainty is 3% of the core period, rounded up to the picosecond.
set core_setup_uncertainty [expr {int(ceil(0.03 * $core_period - 0.001))}]

# Create the functional clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name seg_clk -period $core_period [get_ports seg_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {core_clk seg_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk seg_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir scpa_common.sdc]
source /opt/signoff/sdc.tcl

# core_clk: lane bus into the FIFO
# The FIFO write registers are clocked 80 ps after the top's bus registers, so the top's 550 ps
# for clock to output and the last hop ends 470 ps after the FIFO's own edge. The top keeps its
# earliest change 30 ps after its edge, 50 ps before the FIFO's, and the lane pays that hold with
# delay cells, because the top band has no room for them.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 [get_ports {lane_valid lane_data[*]}]
set_input_delay {*}$core_outside -min -50 [get_ports {lane_valid lane_data[*]}]

# core_clk: crossings
# The Gray write pointer and the FIFO words it qualifies reach seg_clk through two-stage
# synchronizers, so bound their skew instead of timing them against an unrelated edge.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks seg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks seg_clk]
# The overflow report's request reaches ring_clk through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# seg_clk: cell words
# The segment launches seg_clk and captures the cell words with it, so the budget counts from
# the lane's seg_clk pin. The top joins both to its own pins without wire or buffer, so the
# lane takes the whole 450 ps.
set_output_delay -clock seg_clk -max 450 [get_ports {cell_word[*]}]
set_output_delay -clock seg_clk -min 0 [get_ports {cell_word[*]}]

# seg_clk: crossings
# The Gray read and drop pointers reach core_clk through two-stage synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks seg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks seg_clk] -to [get_clocks core_clk]
# The mask copy's acknowledge, the slip report's request and the RUNNING level reach ring_clk
# through two-stage synchronizers.
set_max_delay 800 -ignore_clock_latency -from [get_clocks seg_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks seg_clk] -to [get_clocks ring_clk]

# ring_clk: ring links
# Each node keeps 4.5 ns of the 10 ns period on each side of a link. A neighbour's ring_clk
# may lead this node's by the 80 ps of skew that the tree allows, hence the -80 ps.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min -80 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# ring_clk: crossings
# The mask request and the slip report's acknowledge reach seg_clk through two-stage
# synchronizers, and the mask request qualifies the held mask words.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks seg_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks seg_clk]
# The overflow report's acknowledge reaches core_clk through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Raw resets
# Each raw reset is asynchronous at its pin and enters every domain through a two-stage
# reset synchronizer, so bound it like a crossing.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
