# scpa_top at the 1.2 GHz grade
include = ["signoff/scpa_top_1g2.limits.toml", "signoff/scpa_top_checks.toml", "signoff/scpa_top_bumps.toml",
           "signoff/scpa_top_1g2_bench.toml"]
design = "designs/scpa_top_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g2.sdc", "constraints/scpa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scpa_top_shift.sdc"]
