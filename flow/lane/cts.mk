# Lane clock tree settings

# Timing repair after the tree waits for the skew schedule in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_roots.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_schedule.tcl
export SKEW_SCHEDULE = $(PROJECT_DIR)/constraints/scpa_lane_skew.csv
export SKEW_SCHEDULE_LEVEL = scpa_lane
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# Clock cells in SLVT. With LVT the ring tree took 205 ps and the FIFO write tree 194 ps
# (lane_g), which put the lane's ring registers 417 ps after the top's ring_clk pin.
export CLOCK_VT = SL
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                      BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_SNAPSHOTS = 1

# Clock buffer between the scan_clk port and the three clock muxes
export CLOCK_SCAN_PORT_CELL = BUFx16f_ASAP7_75t_SL

# Trunks above the leaves route on M5 and M6
export MIN_CLK_ROUTING_LAYER = M5

# seg_clk gates in SLVT at four times the drive, lifted to the first buffer below the mux, each
# driving its own subtree. The core_clk and ring_clk gates stay, since the top's lane FIFO write
# and lane ring groups are scheduled on those trees' latencies.
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_CLOCKS = seg_clk
export CLOCK_GATE_LIFT = seg_clk
export CLOCK_GATE_BYPASS_LOADS = 4
export CLOCK_TRIM_LATE = 10
export CLOCK_TRIM_EARLY = 25
