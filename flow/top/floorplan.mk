# Top floorplan settings

# Outline: eight lane pitches by the lane height plus the band. The band holds the top's cells
# with scan flops, grown by TOP_GROWTH, and the SRAMs at TOP_UTILIZATION, less the channels.
export TOP_CHANNEL = 1.080
export TOP_GROWTH = 1.15
export TOP_UTILIZATION = 0.52
export TOP_MARGIN = 0.540

# Each lane sits this far east of its slot's west edge, a multiple of the M3 and M5 pitches that
# keeps its pins on the top's tracks. The strip's west end then has room for lane 0's ring entry.
export LANE_OFFSET = 0.576
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# SRAM pairs: each pair faces its pins into an island, two pairs either side of the centre
export SRAM_ISLAND = 14.0

# Band height under the SRAMs. About 380 nets pass each pair, where M2, M4 and M6 give about
# 42 tracks per um of band and only M6 crosses the macros. 10.8 um left 1,218 units of M6
# overflow at the pairs after placement, and 13.5 um none.
export SRAM_CLEARANCE = 13.5
export SRAM_CENTRE_GAP = 40.0
export SRAM_PAIR_GAP = 20.0

# Every macro is placed by script. The macro placer still runs on them, and its stock halo
# around the lanes, which touch the die edge, stops it.
export MACRO_PLACE_HALO = 0 0

# Rows stop this far from a macro, which leaves the channels without rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
