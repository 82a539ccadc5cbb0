# Top fill and final report settings

# Take off the join wires drawn at routing, and give M8 and M9 a resistance
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Merge the lane's layout into the top's GDS
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
