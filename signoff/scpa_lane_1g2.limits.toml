# Speed grade 1.2 GHz: core_clk and seg_clk at 833.3 ps with 25 ps of setup uncertainty (3% of the period);
# every other limit and goal as the base grade's, in its absolute figures
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "seg_clk"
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

# Outline at the specification's 54% utilization of the routed lane's cell area at RTL freeze (2,023.2 um2)
[[goal]]
figure = "die_area_um2"
max = 3900
