# Top setup margin at global route

# Repair setup at global route to 20 ps. Extraction of the routed top read 12.6 ps less slack
# than the global-route estimate on the mapper's lane-word paths.
set ::env(SETUP_SLACK_MARGIN) 20
