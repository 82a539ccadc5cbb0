# Port drive, load and derates

# Drive every input from the port buffer
# Clock ports are left undriven while the flow writes a block's timing views, because
# write_timing_model would add the buffer's delay to every arc of the view.
set views [expr {[info exists ::writing_timing_views] && $::writing_timing_views}]
set driven_inputs {}
foreach port [all_inputs] {
  if {$views && [string match {*clk*} [get_full_name $port]]} continue
  lappend driven_inputs $port
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs

# Load every output
set_load 4 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
