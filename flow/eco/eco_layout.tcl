# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# Record the start's cells and connections
set start_cells [record_cells $block]
set start_connections [record_connections $block]
proc inst_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set start_connections_by_inst [dict create]
foreach inst [$block getInsts] {
  dict set start_connections_by_inst [$inst getName] [inst_pins $inst]
}

# Edit commands that the netlist patch calls
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "ECO: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: no net $name"
  }
  return $net
}
proc eco_disconnect {inst pin} {
  [[find_inst $inst] findITerm $pin] disconnect
}
proc eco_remove {inst} {
  global removed_cells
  set cell [find_inst $inst]
  lappend removed_cells [list $inst [[$cell getMaster] getName]]
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $cell
}
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 982 "ECO: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master} {
  global new_cells
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 983 "ECO: instance $name exists already"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    utl::error FLW 984 "ECO: no master $master"
  }
  lappend new_cells [odb::dbInst_create $block $library_cell $name]
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 985 "ECO: $inst has no pin $pin"
  }
  $iterm connect [find_net $net]
}
proc eco_clock {inst pin references launching following} {
  global clock_pins
  lappend clock_pins [list $inst $pin $references $launching $following]
}

# Apply the netlist patch
# Global routing tracks every edit from here, so that only the changed nets are routed again.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set removed_cells {}
set new_cells {}
set repair_cells {}
set clock_pins {}
source $::env(ECO_EDITS)
global_connect
utl::info FLW 986 "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed."

# Start each new cell at the mean of the pins that it connects to
# Nets of more than 16 pins, clocks, resets and supplies are left out, so that a high-fanout
# net does not pull a cell across the band.
proc net_center {net self} {
  set x 0
  set y 0
  set count 0
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
# Start each tap buffer at the register whose net it taps
foreach inst $new_cells {
  if {![string match eco_tap_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[string match eco_tap_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set center [net_center $net $inst]
      if {$center ne {}} {
        lappend xs [lindex $center 0]
        lappend ys [lindex $center 1]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 987 "ECO: [$inst getName] has no placed neighbour"
  }
}

# Clock each new register from a leaf net of its clock
# A register takes the leaf net of a new register that launches its data, or else that of the
# nearest start register within 20 um that launches it, so that the two see the same clock
# arrival. Only a register with neither takes the nearest register on its clock. A first layout
# that took the nearest register alone clocked the clip flag from a leaf 87 ps earlier than its
# data's, which missed setup by 46 ps.
proc nearest_inst {names x y} {
  set nearest ""
  set best -1
  foreach name $names {
    set other [find_inst $name]
    set distance [expr {abs([[$other getBBox] xMin] - $x) + abs([[$other getBBox] yMin] - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  return [list $nearest $best]
}
set clocked [dict create]
for {set round 0} {$round < 10 && [dict size $clocked] < [llength $clock_pins]} {incr round} {
  foreach entry $clock_pins {
    lassign $entry name pin references launching following
    if {[dict exists $clocked $name]} {
      continue
    }
    set inst [find_inst $name]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set clock_net ""
    foreach other $following {
      if {[dict exists $clocked $other]} {
        set clock_net [dict get $clocked $other]
        set how "as $other"
        break
      }
    }
    if {$clock_net eq "" && [llength $following] > 0 && $round < 9} {
      continue
    }
    if {$clock_net eq "" && [llength $launching] > 0} {
      lassign [nearest_inst $launching $x $y] nearest best
      if {$best <= 20000} {
        set clock_net [[$nearest findITerm CLK] getNet]
        set how "of [$nearest getName], which launches it, [format %.1f [expr {$best / 1000.0}]] um away"
      }
    }
    if {$clock_net eq ""} {
      lassign [nearest_inst $references $x $y] nearest best
      set clock_net [[$nearest findITerm CLK] getNet]
      set how "of [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
    }
    [$inst findITerm $pin] connect $clock_net
    dict set clocked $name $clock_net
    utl::info FLW 988 "ECO: $name clocked by [$clock_net getName] $how."
  }
}
if {[dict size $clocked] < [llength $clock_pins]} {
  utl::error FLW 997 "ECO: [expr {[llength $clock_pins] - [dict size $clocked]}] new registers left unclocked."
}

# Legalize the new cells with every start cell locked, and stop if a start cell moved
proc legalize_new_cells {} {
  global start_cells
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {40 10}
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 3]
    }
  }
  check_placement -verbose
  set moved 0
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $record 1]} {
      utl::warn FLW 991 "ECO: start cell $name moved from [lindex $record 1] to [$inst getLocation]."
      incr moved
    }
  }
  if {$moved > 0} {
    utl::error FLW 992 "ECO: legalization moved $moved start cells."
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_new_cells

# Time the paths into the new and changed registers on placement estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set patched_pins {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    lappend patched_pins [$inst getName]/D
  }
}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $start_connections_by_inst $name] ne [inst_pins $inst]} {
    lappend patched_pins $name/D
  }
}
set patched_pins [get_pins -quiet $patched_pins]
report_checks -path_delay max -to $patched_pins -group_path_count 5 -format end -fields {slew cap}
report_checks -path_delay min -to $patched_pins -group_path_count 5 -format end
report_checks -path_delay max -to $patched_pins -fields {slew cap fanout}

# Repair hold into the new and changed registers
# The flow's repair cannot be held to the patch: with the start's cells held it stopped on a
# start register's net (RSZ-3009). Each endpoint that misses the flow's hold margin on
# placement estimates gets delay buffers ahead of its pin instead, one at a time.
set margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers 0
foreach pin $patched_pins {
  for {set round 0} {$round < 6} {incr round} {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $margin} {
      break
    }
    set owner [[sta::sta_to_db_pin $pin] getInst]
    lassign [$owner getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    utl::info FLW 995 "ECO: hold slack [format %.1f $slack] ps at [get_full_name $pin],\
      delay buffer [$buffer getName] added."
    lappend new_cells $buffer
    lappend repair_cells $buffer
    incr hold_buffers
    estimate_parasitics -placement
  }
}
utl::info FLW 996 "ECO: $hold_buffers hold buffers added."

# Legalize the hold buffers
legalize_new_cells
estimate_parasitics -placement
report_checks -path_delay max -to $patched_pins -group_path_count 5 -format end
report_checks -path_delay min -to $patched_pins -group_path_count 5 -format end

# Find the nets whose pins changed
set touched [changed_nets $block $start_connections]

# Route the changed nets again, and the unchanged nets that run over a new cell on M1 to M3
set crossing [eco_crossing_nets $new_cells $touched]
utl::info FLW 989 "ECO: [dict size $touched] nets changed, [dict size $crossing] more run over new cells."
lassign [eco_reroute $touched $crossing $start_cells eco_route] ours theirs

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# List what changed
set listing [open $reports_dir/eco_changes.rpt w]
foreach inst $new_cells {
  puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed_cells {
  puts $listing "removed [join $entry]"
}
foreach name [dict keys $touched] {
  puts $listing "rerouted changed $name"
}
foreach name [dict keys $crossing] {
  puts $listing "rerouted crossing $name"
}
close $listing

orfs_write_db $results_dir/6_1_fill.odb
file copy -force $results_dir/eco_start.sdc $results_dir/6_1_fill.sdc
if {$ours > 0} {
  utl::error FLW 994 "ECO: $ours router violations on rerouted nets or new cells."
}
