# Top repair margins at global route

# Repair setup at global route to 20 ps. Extraction of the routed top read 12.6 ps less slack
# than the global-route estimate on the mapper's lane-word paths.
set ::env(SETUP_SLACK_MARGIN) 20

# Repair slew at global route to 35% under the limit. Lane-bus hops of 80 um driven by INVx1
# came out of detailed routing at up to 347 ps against 320 ps, where the estimate had them
# under the 20% margin that the earlier stages use (top-final-16 with the clustered tree).
set ::env(SLEW_MARGIN) 35
