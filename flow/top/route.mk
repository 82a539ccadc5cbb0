# Top routing settings

# Stop before the router's stubborn-tile rounds, which grew to 48 GB on 74 errors it could not
# clear and were killed (top_t3)
export DETAILED_ROUTE_END_ITERATION = 8

# Hand the few congested gcells at the SRAM pin edges to the detailed router. Thirty rounds
# of rip-up at global route left them and took over half an hour each time.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Setup margin for the repair after global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_margin.tcl

# Lay the clock trunks' guides on M6 along their buffer rows with M5 drops, after global
# route. The global router routes the trunks' leaf nets as signals, since the lanes' and
# SRAMs' clock pins are register clocks in Liberty, and its overflow rounds move the top
# trunk nets off M5 to M7 onto M2 and M4 (top-clock-routing).
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/clock_guides.tcl
export CLOCK_TRUNK_LAYER = M6
export CLOCK_DROP_LAYER = M5
