# Speed grade 1.2 GHz: core_clk and seg_clk at 833.3 ps with 25 ps of setup uncertainty (3% of the period);
# every other limit and goal as the base grade's, in its absolute figures
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x28 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "seg_clk*"
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cell_word_*"
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

[[goal]]
figure = "bench_samples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline at the specification's utilization: eight lanes at 54% and the top region at 52% of the routed
# top's cells and SRAMs at RTL freeze (3,409.2 um2 and 702.2 um2), with a 0.54 um margin on the north and
# south edges
[[goal]]
figure = "die_area_um2"
max = 39700
