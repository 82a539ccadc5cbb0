# scpa_top at the 1.12 GHz grade
include = ["signoff/scpa_top.limits.toml", "signoff/scpa_top_checks.toml", "signoff/scpa_top_bumps.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/grade_base.sdc", "constraints/scpa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scpa_top_shift.sdc"]

# Workload for power, at the base grade's period
[power]
workload = "test=workload"
