# Lane floorplan settings

# Outline: the core width is chosen for the strip ratio, and its height follows from the
# cell area with scan flops, grown by LANE_GROWTH, at LANE_UTILIZATION. At the first
# synthesis with scan (1,787 um2 of lane cells, 2,802 um2 of top cells) a core 60.48 um wide
# gives a strip of 6.4:1 with a 14 um band; 56.16 um would leave only 5.56:1.
# The growth is the measured one: the routed lane-final-4 holds 2,023.2 um2 of cells against
# 1,808.8 um2 at its floorplan (11.9%), and the planned 15% gave a core 2.5% too large.
export LANE_CORE_WIDTH = 60.480
export LANE_GROWTH = 1.12
export LANE_UTILIZATION = 0.54
export LANE_MARGIN = 0.540
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# Spare cell groups, columns by rows over the core
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_GRID = 4 4

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
