# Lane placement settings

export PLACE_DENSITY = 0.60

# Repair slew to 20% under the limit. A placement buffer driving the 112 loads of the FIFO's
# read select left 25 pins at 332 ps against 320 ps at FF (lane-final-5).
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Scan chains as scan_in bit and clock
export SCAN_CHAINS = 0:seg_clk 1:seg_clk 2:core_clk 3:ring_clk
export SCAN_COLUMN_WIDTH = 6.0
