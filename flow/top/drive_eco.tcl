# Drive ECO on the routed top, second session: buffer the listed nets
#
# Reads the nets that drive_find.tcl listed (6_drive_nets.tcl) and, on the routed database,
# puts one DRIVE_ECO_BUFFER beside each listed driver to drive the net's loads, so that the
# driver sees a short wire and the buffer the long one. The new cells are legalized with every
# other cell locked; the changed nets, and the nets whose guides run over a new cell on M1 to
# M3, lose their wires and are routed again, globally and then in detail. The database is then
# filled and written as 6_1_fill.odb, which drive_find.tcl then checks in a session of its own.
# With an empty list the database is written as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file dirname [info script]]/../scripts/eco_route.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Read the list; a line that names no net of the database, or a pin that does not drive it,
# stops the session
set listed {}
set in [open $results_dir/6_drive_nets.tcl]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[catch {llength $line} length] || $length != 6} {
    utl::error FLW 912 "Drive ECO list: unparsed line: $line"
  }
  lassign $line name driver
  set net [$block findNet $name]
  set found 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $driver} {
        set found 1
      }
    }
  }
  if {!$found} {
    utl::error FLW 934 "Drive ECO list names net $name driven by $driver, which the database lacks."
  }
  lappend listed [list $net $driver]
}
close $in

# Stop here when nothing is listed
# The flow runs this file as its main script, where return is an error, so end the session instead.
if {[llength $listed] == 0} {
  utl::info FLW 913 "Drive ECO: no net listed; the routed database is written unchanged."
  orfs_write_db $results_dir/6_1_fill.odb
  exit
}

# Record where every cell stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Insert the buffers; global routing tracks each edit from here
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set buffer_master [lindex [get_lib_cells */$::env(DRIVE_ECO_BUFFER)] 0]
if {$buffer_master eq ""} {
  utl::error FLW 914 "Drive ECO: no buffer cell $::env(DRIVE_ECO_BUFFER)."
}
set new_cells {}
set touched [dict create]
set index 0
foreach entry $listed {
  lassign $entry net driver
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr load_count
    }
  }
  if {[llength $loads] != $load_count || $load_count == 0} {
    utl::error FLW 936 "Drive ECO: net [$net getName] has $load_count loads in the database and [llength $loads] in timing."
  }
  set box [[$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list $x $y] \
    -buffer_name drive_eco_$index -net_name drive_eco_net_$index
  set out_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  lappend new_cells $buffer
  dict set touched [$net getName] 1
  dict set touched [$out_net getName] 1
  utl::info FLW 915 [format "Drive ECO: %s (%s) drives %d loads of %s from net %s." \
    [$buffer getName] [[$buffer getMaster] getName] [llength $loads] [$net getName] [$out_net getName]]
  incr index
}
global_connect

# Legalize the buffers with every other cell locked, and stop if another cell moved
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {20 5}
set moved 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  $inst setPlacementStatus [lindex $record 1]
  if {[$inst getLocation] ne [lindex $record 0]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 916 "Drive ECO: legalization moved $moved cells that stood before."
}
foreach inst $new_cells {
  utl::info FLW 928 "Drive ECO: [$inst getName] placed at [$inst getLocation]."
}

# Route the changed nets again, and the nets whose guides run over a new cell on M1 to M3
set crossing [eco_crossing_nets $new_cells $touched]
utl::info FLW 917 "Drive ECO: [dict size $touched] nets changed, [dict size $crossing] more run over the new cells."
lassign [eco_reroute $touched $crossing $start_cells drive_eco] ours others
if {$ours > 0} {
  utl::error FLW 929 "Drive ECO: $ours router violations on rerouted nets or new cells."
}

# Fill, connect the supplies and write the database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $results_dir/6_1_fill.odb
