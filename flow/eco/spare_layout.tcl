# Metal-only ECO on the spare cells of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set top_layer $::env(ECO_TOP_ROUTING_LAYER)

# Record the start's cells and connections
set start_cells [record_cells $block]
set start_connections [record_connections $block]

# Edit commands that the recipe calls
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "Spare ECO: no instance $name."
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "Spare ECO: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  return $iterm
}

# A net of the start, or a new one, whose name must then begin with eco_
proc target_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {[$net isSpecial]} {
      utl::error FLW 1003 "Spare ECO: $name is a supply net."
    }
    return $net
  }
  if {![string match eco_* $name]} {
    utl::error FLW 1004 "Spare ECO: no net $name in the start, and a new net must be named eco_*."
  }
  return [odb::dbNet_create $block $name]
}

# A spare is unused while its outputs drive nothing but its own group's tie net
proc spare_unused {inst} {
  set group [regsub {_[a-z0-9]+$} [$inst getName] ""]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] ne "${group}_low"} {
      return 0
    }
  }
  return 1
}

# Connect the named pins of a spare; the pins left out stay on the group's tie net
proc spare_gate {name pins} {
  global used_spares
  if {![regexp {^spare_r\d+c\d+_[a-z0-9]+$} $name]} {
    utl::error FLW 1005 "Spare ECO: $name is not a spare cell."
  }
  set inst [find_inst $name]
  if {[dict exists $used_spares $name] || ![spare_unused $inst]} {
    utl::error FLW 1006 "Spare ECO: spare $name is in use already."
  }
  set tie [[ord::get_db_block] findNet [regsub {_[a-z0-9]+$} $name ""]_low]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [find_pin $inst $pin]
    $iterm disconnect
    $iterm connect [target_net $net_name]
  }
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
  dict set used_spares $name $pins
}

# Move an input pin of a start cell to another net
proc eco_rewire {name pin net_name} {
  global rewired_pins
  if {[string match spare_* $name]} {
    utl::error FLW 1007 "Spare ECO: $name is a spare; connect it with spare_gate."
  }
  set iterm [find_pin [find_inst $name] $pin]
  if {![$iterm isInputSignal]} {
    utl::error FLW 1008 "Spare ECO: $name/$pin is not a signal input."
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [target_net $net_name]
  lappend rewired_pins [list $name $pin [expr {$old eq "NULL" ? "" : [$old getName]}] $net_name]
}

# Keep the changed nets below the layers that the ECO must leave unchanged. The lanes' pins are
# on M6, so the global router keeps the flow's layers and gets no capacity above the top layer.
set tech [ord::get_db_tech]
set above [[$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]] getName]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer 0.25
set_global_routing_layer_adjustment $above-$::env(MAX_ROUTING_LAYER) 1.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Apply the recipe; global routing tracks every edit from here
global_route -start_incremental
set used_spares [dict create]
set rewired_pins {}
source $::env(ECO_EDITS)
utl::info FLW 1009 "Spare ECO: [dict size $used_spares] spares used, [llength $rewired_pins] start pins moved."
if {[dict size $used_spares] == 0} {
  utl::error FLW 1010 "Spare ECO: the recipe $::env(ECO_EDITS) uses no spare."
}

# Hold every cell to its start master and place
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [lrange [dict get $start_cells $name] 0 2] ne [lrange [cell_record $inst] 0 2]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  utl::error FLW 1011 "Spare ECO: $changed cells differ from the start in master or place."
}

# Time the new paths before routing
estimate_parasitics -placement
set patched_pins {}
foreach entry $rewired_pins {
  lappend patched_pins [get_pins [lindex $entry 0]/[lindex $entry 1]]
}
foreach name [dict keys $used_spares] {
  if {[string match *_flop $name]} {
    lappend patched_pins [get_pins $name/D] [get_pins $name/SI]
  }
}
report_checks -path_delay max -to $patched_pins -group_path_count 5 -format end
report_checks -path_delay min -to $patched_pins -group_path_count 5 -format end

# Route the nets whose pins changed
set touched [changed_nets $block $start_connections]
utl::info FLW 1012 "Spare ECO: [dict size $touched] nets changed, routed on $::env(MIN_ROUTING_LAYER) to $top_layer."

# Wire shapes of a net, and the same with the layer rules that its segments carry
proc wire_shapes {wire with_rules} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RULE} {
      if {$with_rules} {
        lappend shapes rule
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend shapes [$decoder getPoint]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend shapes [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend shapes [[$decoder getVia] getName]
    }
  }
  return $shapes
}

# Keep a copy of the wires of the untouched nets with non-default rules. The router's session
# holds their rules, and on the first release 1.4 layout one such clock net far from the change
# came back with the same shapes but without its segments' rules, which sign-off's frozen check
# read as new M6 wire.
# The copies live in a child block, which the router does not see.
set store [odb::dbBlock_create $block eco_wire_copies]
set backups {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
    set copy [odb::dbNet_create $store copy_[llength $backups]]
    [odb::dbWire_create $copy] append [$net getWire]
    lappend backups [list $net $copy]
  }
}

# Give the detailed router the same top layer
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
lassign [eco_reroute $touched {} $start_cells spare_route] ours theirs

# Put back the copies of untouched wires whose shapes stayed and whose rules did not
set restored 0
set moved {}
foreach entry $backups {
  lassign $entry net copy
  set wire [$net getWire]
  set kept [$copy getWire]
  if {$wire ne "NULL" && [wire_shapes $wire 0] eq [wire_shapes $kept 0]} {
    if {[wire_shapes $wire 1] ne [wire_shapes $kept 1]} {
      odb::dbWire_destroy $wire
      [odb::dbWire_create $net] append $kept
      incr restored
    }
  } else {
    lappend moved [$net getName]
  }
}
odb::dbBlock_destroy $store
utl::info FLW 1014 "Spare ECO: $restored untouched wires given their rules back, [llength $moved] moved by the router\
  ([join [lrange $moved 0 9] {, }])."

# Stop where a changed net reaches above the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire 0] {
    set layer [$tech findLayer $shape]
    set via [$tech findVia $shape]
    if {$layer eq "NULL" && $via ne "NULL"} {
      set layer [$via getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      utl::error FLW 1015 "Spare ECO: $name is routed on [$layer getName], above $top_layer."
    }
  }
}

orfs_write_db $results_dir/6_1_fill.odb
file copy -force $results_dir/eco_start.sdc $results_dir/6_1_fill.sdc

# Length and layers of a net's wire, from its path points
proc wire_extent {net} {
  set layers {}
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0 {}]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [list [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}] [lsort [dict keys $layers]]]
}

# List what changed, with each net's length and layers
set listing [open $reports_dir/eco_changes.rpt w]
dict for {name pins} $used_spares {
  puts $listing "spare $name [[[find_inst $name] getMaster] getName] [[find_inst $name] getLocation] $pins"
}
foreach entry $rewired_pins {
  puts $listing "moved [join $entry]"
}
foreach name [lsort [dict keys $touched]] {
  lassign [wire_extent [$block findNet $name]] length layers
  puts $listing [format "rerouted %s %.2f um %s" $name $length $layers]
}
close $listing

if {$ours > 0} {
  utl::error FLW 1013 "Spare ECO: $ours router violations on rerouted nets."
}
