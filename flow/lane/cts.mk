# Lane clock tree settings

# Timing repair after the tree waits for the skew schedule in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_roots.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_schedule.tcl
export SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/scpa_lane_skew.csv
export SKEW_SCHEDULE_LEVEL = scpa_lane
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CTS_SNAPSHOTS = 1

# Trunks above the leaves route on M5 and M6
export MIN_CLK_ROUTING_LAYER = M5
