# Top functional clocks, budgets and crossings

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
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name seg_clk_$lane -period $core_period [get_ports "seg_clk\[$lane\]"]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks {core_clk seg_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk seg_clk_* ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join $constraints_dir scpa_common.sdc]

# Constant cell-word bits
# The I-pool cells (0 to 31) only take the states off, +I and -I, so bit 2 of their states is
# tied low inside each lane and the lane's timing view has no arc to those pins.
for {set lane 0} {$lane < 8} {incr lane} {
  for {set cell 0} {$cell < 32} {incr cell} {
    set_case_analysis 0 [get_ports "cell_word_$lane\[[expr {6 * $cell + 2}]\] cell_word_$lane\[[expr {6 * $cell + 5}]\]"]
  }
}

# Derate the table SRAMs
# The SRAM view is typical only, so its arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

source /opt/signoff/sdc.tcl

# core_clk: samples
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]

# core_clk: crossings
# The transmit-enable and table write acknowledges and the clip report's request reach ring_clk
# through two-stage synchronizers. Timed flat, each lane's overflow report's request is bound
# here too.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# seg_clk: cell words
# Each segment launches its seg_clk and captures the cell words with it, so the budget
# counts from the seg_clk pin.
for {set lane 0} {$lane < 8} {incr lane} {
  set_output_delay -clock seg_clk_$lane -max 450 [get_ports "cell_word_$lane\[*\]"]
  set_output_delay -clock seg_clk_$lane -min 0 [get_ports "cell_word_$lane\[*\]"]
}

# ring_clk: ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# ring_clk: crossings
# The configuration and table requests reach core_clk through two-stage synchronizers and
# qualify the held enable, node and word. The clip report's acknowledge reaches core_clk
# through a two-stage synchronizer. Timed flat, each lane's overflow report's acknowledge is
# bound here too.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Raw resets
# Each raw reset is asynchronous at its pin and enters every domain, in the top and in
# every lane, through a two-stage reset synchronizer, so bound it like a crossing.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n seg_rst_n ring_rst_n}]
