# Lane crossings under the top's clock names

# The top's constraints time each lane by its view, so they leave out the crossings inside a
# lane. Repeat the lane's own seg_clk bounds here, with lane k's seg_clk as seg_clk_k, so that
# flat timing doesn't treat its synchronizer inputs as synchronous paths. The lanes' crossings
# between core_clk and ring_clk fall under the top's own bounds.
set segment_clocks [get_clocks seg_clk_*]

# core_clk and seg_clk
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $segment_clocks
set_false_path -hold -from [get_clocks core_clk] -to $segment_clocks
set_max_delay 800 -ignore_clock_latency -from $segment_clocks -to [get_clocks core_clk]
set_false_path -hold -from $segment_clocks -to [get_clocks core_clk]

# seg_clk and ring_clk
set_max_delay 800 -ignore_clock_latency -from $segment_clocks -to [get_clocks ring_clk]
set_false_path -hold -from $segment_clocks -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to $segment_clocks
set_false_path -hold -from [get_clocks ring_clk] -to $segment_clocks
