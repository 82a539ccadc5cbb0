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
estimate_parasitics -placement

# Write the timing view of this corner and the shared LEF
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
utl::info FLW 930 "Abstract of $stage written for the $corner corner."
