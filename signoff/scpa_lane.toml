# scpa_lane at the 1.12 GHz grade
include = ["signoff/scpa_lane.limits.toml", "signoff/scpa_lane_checks.toml"]
design = "designs/scpa_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_base.sdc", "constraints/scpa_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scpa_lane_shift.sdc"]

# Bench at the lane's own ports, where ring_in_valid can stay high through a ring reset
[[extra_bench]]
top = "scpa_lane_tb"
files = ["tb/scpa_lane_tb.sv"]
plusargs = ["+seed=1"]

# Workload for power, at the base grade's period
[power]
workload = "test=workload"
