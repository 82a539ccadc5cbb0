# Setup repair after detailed placement

# Repair setup only, because hold waits for the clock tree. The dont-use list is set again,
# since it does not persist in the database.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
