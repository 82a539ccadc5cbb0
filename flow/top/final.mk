# Top fill and final report settings

# Extraction stops on the wires drawn for the zero-length joins at routing
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_joins.tcl
