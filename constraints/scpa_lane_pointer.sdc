# Lane FIFO write pointer bound

# The Gray write pointer's delay into both synchronizers moves the read side's window, so it is
# held to the 130 ps that the window's budget counts for clock to output and wire. At 100 ps
# the flow could not pay the 25 ps of shift-mode hold on the same path (lane-final-5). The
# bound starts from the clock, because synthesis merges Gray bit 3 into the binary pointer, and
# ends at the first stages' data pins, which keeps the scan enable out of it. The flow reads
# this file only after scan replacement has rebuilt those flops.
set gray_first_stages [get_pins {read_side.g_write_gray_sync*.sync.stage1*/D read_side.g_write_gray_fall_sync*.sync.stage1*/D}]
if {[llength $gray_first_stages] != 8} {
  error "write pointer bound: [llength $gray_first_stages] first-stage data pins found, expected 8"
}
set_max_delay 130 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_first_stages
