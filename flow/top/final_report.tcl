# Top final report hook

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero, so
# that the static IR step can solve the top's mesh (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Setup ECO by threshold-voltage swaps on the routed top
source [file join [file dirname [info script]] eco_swap.tcl]
