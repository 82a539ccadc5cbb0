# Setup ECO on the routed top: threshold-voltage swaps in place
#
# Runs in the final stage on the filled, routed database, before 6_final is written, so that
# the database, DEF, netlist and GDS carry the swaps. Each regular- or low-VT logic cell on a
# func-mode path at SS with less than ECO_SETUP_MARGIN ps of setup slack takes the SLVT cell of
# the same function and size. The kit's VT flavours share one footprint and one set of pin
# shapes, so the routing stays as it is and no net is touched. Timing follows sign-off's: the
# flow's constraints with the tree built and test_mode low, wires extracted by OpenRCX with
# the platform's rules and via resistances. A swap whose cell then carries less than
# ECO_HOLD_MARGIN ps of hold slack at FF goes back. The routed top-final-25 missed setup by
# 10.1 ps at SS on two mapper lane-word registers, after a route that the tree stage had not
# changed in kind (top-final-24 met it by 7.2 ps).

proc eco_slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Logic cells that drive one path, as STA instances
proc eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$db_inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Worst slack in ps; the command gives seconds
proc eco_worst {side} {
  expr {1e12 * [sta::worst_slack_cmd $side]}
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# Via resistances of the platform (kilohms in its setRC.tcl), which the extraction reads
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef

set setup_before [eco_worst max]
set hold_before [eco_worst min]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack]
  set count 0
  foreach path_end $path_ends {
    foreach inst [eco_path_cells $path_end] {
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      set twin [eco_slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      dict set swapped $name [list $inst $master]
      incr count
    }
  }
  puts [format "eco round %d: %d endpoints under %.1f ps of setup slack, %d cells swapped, worst setup %.2f ps" \
    $round [llength $path_ends] $::env(ECO_SETUP_MARGIN) $count [eco_worst max]]
  if {$count == 0} {
    break
  }
}

# Undo swaps that leave a cell short of hold margin at FF
set undone 0
dict for {name swap} $swapped {
  lassign $swap inst master
  set hold 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    dict unset swapped $name
    puts [format "eco: %s back to %s, hold slack %.2f ps" $name $master $hold]
    incr undone
  }
}
dict for {name swap} $swapped {
  puts "eco swap: $name [lindex $swap 1] -> [get_property [lindex $swap 0] ref_name]"
}
utl::info FLW 998 [format "Setup ECO: %d cells swapped to SLVT, %d swaps undone for hold; worst setup %.2f to %.2f ps, worst hold %.2f to %.2f ps (func, top-level wires extracted)." \
  [dict size $swapped] $undone $setup_before [eco_worst max] $hold_before [eco_worst min]]
if {[eco_worst max] < 0} {
  utl::warn FLW 999 [format "Setup ECO left a miss: worst setup %.2f ps." [eco_worst max]]
}
unset_case_analysis [get_ports test_mode]
file delete $::env(RESULTS_DIR)/6_eco.spef
