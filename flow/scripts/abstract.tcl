# Block abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set stage $::env(ABSTRACT_STAGE)

# Copy the SDC without set_driving_cell, which write_timing_model would count into every arc
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set sdc_name abstract_$corner.sdc
set copy [open $::env(RESULTS_DIR)/$sdc_name w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $copy

load_design $stage.odb $sdc_name

# Read the extracted parasitics of a routed block, else estimate them from placement
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner and the shared LEF
set views $::env(VIEWS_DIR)
file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
utl::info FLW 930 "Abstract of $stage written for the $corner corner."
