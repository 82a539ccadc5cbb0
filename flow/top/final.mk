# Top fill and final report settings

# Give M8 and M9 a resistance for the static IR step
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Setup ECO between fill and the final report (eco_swap.tcl, in a session of its own; the
# hook applies its swap list): logic cells on func-mode paths at SS with less setup slack than
# ECO_SETUP_MARGIN ps take their SLVT twin, and a swap goes back where the cell is left with
# less than ECO_HOLD_MARGIN ps of hold slack at FF. On top-final-25, a margin of 15 ps swapped
# 26 cells and took the worst setup slack from -10.1 to +19.7 ps with hold unchanged at +3.1 ps
# (OpenRCX on the routed database, as sign-off extracts it).
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 10

# Merge the lane's layout into the top's GDS
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
