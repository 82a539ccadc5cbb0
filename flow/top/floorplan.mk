# Top floorplan settings

# Outline: eight lane pitches by the lane height plus the band. The band holds the top's cells
# with scan flops, grown by TOP_GROWTH, and the SRAMs at TOP_UTILIZATION, less the channels.
# The growth is the measured one: top-final-13 holds 3,409.2 um2 of cells against 3,032.5 um2
# at its floorplan (12.4%).
export TOP_CHANNEL = 1.080
export TOP_GROWTH = 1.125
export TOP_UTILIZATION = 0.52
export TOP_MARGIN = 0.540

# Each lane sits this far east of its slot's west edge, a multiple of the M3 and M5 pitches that
# keeps its pins on the top's tracks. The strip's west end then has room for lane 0's ring entry.
export LANE_OFFSET = 0.576
# The lanes also sit this far above the south edge, a multiple of the M4 and M6 pitches, so that
# their ring pins stay on the top's tracks. The cell-word ports below reach them by stubs.
export LANE_RISE = 0.576
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Spare cell groups, columns by rows over the band
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_GRID = 14 2

# SRAM pairs: each pair faces its pins into an island, two pairs either side of the centre
export SRAM_ISLAND = 14.0

# No cell sits under an SRAM: the rows there are cut, so the room under each macro carries only
# the wires that pass it. About 380 nets passed each pair when cells filled that room, and a band
# of 20.25 um was needed; with the rows cut, a band of 15.39 um routed globally without overflow
# (top_t2), its cells filling 59% of the rows left. The clearance floor adds two rows to that.
export SRAM_CLEARANCE = 9.2
export SRAM_CENTRE_GAP = 40.0
export SRAM_PAIR_GAP = 20.0

# Every macro is placed by script. The macro placer still runs on them, and its stock halo
# around the lanes, which sit within it of the die edge, stops it.
export MACRO_PLACE_HALO = 0 0

# Rows stop this far from a macro, which leaves the channels without rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
