# Top placement hook

source $::env(TOP_DIR)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
