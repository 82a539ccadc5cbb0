# Top fill and final report settings

# Give M8 and M9 a resistance for the static IR step
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# Drive ECO on the routed database, ahead of the setup ECO (drive_find.tcl lists, drive_eco.tcl
# buffers, drive_find.tcl checks the result): a signal net whose driver carries more than
# (100 - DRIVE_ECO_CAP_MARGIN)% of its capacitance limit after extraction, or that has a pin
# above (100 - DRIVE_ECO_SLEW_MARGIN)% of its slew limit, gets a DRIVE_ECO_BUFFER beside its
# driver, and the changed nets are routed again. On top-final-31 an 81 um mapper net on an
# AOI21x1 was extracted at 23.34 fF against the cell's 23.04 fF, where the estimate before
# routing had given 14.7 fF.
export DRIVE_ECO_CAP_MARGIN = 10
export DRIVE_ECO_SLEW_MARGIN = 10
export DRIVE_ECO_BUFFER = BUFx4f_ASAP7_75t_L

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
