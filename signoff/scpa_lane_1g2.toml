# scpa_lane at the 1.2 GHz grade
include = ["signoff/scpa_lane_1g2.limits.toml", "signoff/scpa_lane_checks.toml",
           "signoff/scpa_lane_1g2_bench.toml"]
design = "designs/scpa_lane_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g2.sdc", "constraints/scpa_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scpa_lane_shift.sdc"]
