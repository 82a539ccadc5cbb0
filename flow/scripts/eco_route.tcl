# Incremental routing of an ECO on a routed top, shared by the functional ECO
# (flow/eco/eco_layout.tcl) and the drive ECO (flow/top/drive_eco.tcl). Both call
# global_route -start_incremental before their edits, then eco_crossing_nets and eco_reroute.

# Unchanged nets whose guides run over a new cell on M1 to M3
# Their wires cross the new cells' pins, so they are laid out again along their own guides from
# the flow's global route. A first functional ECO that left them in place ended with 43 shorts.
# The new cells are filed in bins of 2 um, so that each guide meets only the cells near it.
proc eco_crossing_nets {new_cells touched} {
  set bin 2000
  set bins [dict create]
  foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 200}]
    set y0 [expr {[$box yMin] - 200}]
    set x1 [expr {[$box xMax] + 200}]
    set y1 [expr {[$box yMax] + 200}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set crossing [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 3} {
        continue
      }
      set area [$guide getBox]
      set ax0 [$area xMin]
      set ay0 [$area yMin]
      set ax1 [$area xMax]
      set ay1 [$area yMax]
      set hit 0
      for {set bx [expr {$ax0 / $bin}]} {$bx <= $ax1 / $bin && !$hit} {incr bx} {
        for {set by [expr {$ay0 / $bin}]} {$by <= $ay1 / $bin && !$hit} {incr by} {
          if {![dict exists $bins $bx,$by]} {
            continue
          }
          foreach box [dict get $bins $bx,$by] {
            lassign $box x0 y0 x1 y1
            if {$ax0 < $x1 && $ax1 > $x0 && $ay0 < $y1 && $ay1 > $y0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        dict set crossing [$net getName] 1
        break
      }
    }
  }
  return $crossing
}

# Take the wires off the changed and crossing nets, route them globally and then in detail, and
# return the router's violations as {on rerouted nets or new cells} {between untouched shapes}.
# start_cells is a dict keyed by the names of the cells that stood before the ECO; name is the
# stem of the reports.
proc eco_reroute {touched crossing start_cells name} {
  set block [ord::get_db_block]
  set reports_dir $::env(REPORTS_DIR)
  set rerouted [dict merge $touched $crossing]
  foreach net_name [dict keys $rerouted] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # The detailed router lays out again every net that has guides, so the nets that keep their
  # wires lose theirs
  global_route -end_incremental -congestion_report_file $reports_dir/${name}_congestion.rpt
  foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]]} {
      $net clearGuides
    }
  }

  # Hold the non-default rules of the nets that keep their wires for the router's session. The
  # clock trees' double spacing cannot hold at the cells' pins and rails, so on the release 1.3
  # top the router read some 160 spacing faults on untouched clock wires, ripped up their
  # neighbours, and stopped on a pin that it had no access for (DRT-1231); with the rules held
  # it ended with none. The wires stay as they are, and the rules are set again afterwards.
  set held_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
      lappend held_rules [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 937 "ECO routing: non-default rules of [llength $held_rules] untouched nets held for the router."

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $reports_dir/${name}_drc.rpt -verbose 1 {*}$route_args
  foreach entry $held_rules {
    [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 918 "ECO routing: nets left unrouted."
  }

  # Sort the router's violations
  set report [open $reports_dir/${name}_drc.rpt]
  set text [read $report]
  close $report
  set ours 0
  set others 0
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set here 0
    foreach source [regexp -all -inline {(?:net|inst):\S+} $entry] {
      lassign [split $source :] kind source_name
      if {($kind eq "net" && [dict exists $rerouted $source_name]) ||
          ($kind eq "inst" && ![dict exists $start_cells $source_name])} {
        set here 1
      }
    }
    if {$here} {
      incr ours
    } else {
      incr others
    }
  }
  utl::info FLW 919 "ECO routing: [dict size $rerouted] nets rerouted; $ours router violations on them or new cells, $others between untouched shapes."
  return [list $ours $others]
}
