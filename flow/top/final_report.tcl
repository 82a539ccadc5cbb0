# Top final report hook

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero, so
# that the static IR step can solve the top's mesh (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Apply the setup ECO's threshold-voltage swaps, which eco_swap.tcl chose in a session of its
# own on this database
set swaps_file $::env(RESULTS_DIR)/6_eco_swaps.tcl
if {![file exists $swaps_file]} {
  utl::error FLW 953 "No ECO swap list at $swaps_file; run flow/top/eco_swap.tcl first."
}
set swaps 0
set in [open $swaps_file]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master_name
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 954 "ECO swap list names $name and $master_name, which the database lacks."
  }
  $inst swapMaster $master
  incr swaps
}
close $in
utl::info FLW 968 "Applied $swaps ECO swaps from $swaps_file."
