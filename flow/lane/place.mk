# Lane placement settings

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Scan chains as scan_in bit and clock
export SCAN_CHAINS = 0:seg_clk 1:seg_clk 2:core_clk 3:ring_clk
export SCAN_COLUMN_WIDTH = 6.0
