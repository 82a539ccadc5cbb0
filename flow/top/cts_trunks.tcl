# Clock trunks, skew schedule and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the clock muxes' scan_clk inputs, held off while the tree was built
set scan_net [[$block findBTerm scan_clk] getNet]
$scan_net setSigType CLOCK
foreach pin $::held_scan_mux_pins {
  set split [string last "/" $pin]
  set mux [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  [$mux findITerm [string range $pin [expr {$split + 1}] end]] connect $scan_net
}
utl::info FLW 974 "Connected [llength $::held_scan_mux_pins] clock mux scan_clk inputs."

# Database pin of a held pin name
proc find_held_iterm {name} {
  set split [string last "/" $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Build a balanced binary trunk over pins sorted west to east, buffers at the pins' mean x, down
# to CLOCK_TRUNK_LEAF_PINS pins a buffer
proc build_trunk {pins input_net cell y prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  foreach pin $pins {
    set box [[find_held_iterm $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set name ${prefix}_[incr ::trunk_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation $x [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  if {[llength $pins] <= $::env(CLOCK_TRUNK_LEAF_PINS)} {
    foreach pin $pins {
      [find_held_iterm $pin] connect $output_net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  build_trunk [lrange $pins 0 [expr {$half - 1}]] $output_net $cell $y $prefix
  build_trunk [lrange $pins $half end] $output_net $cell $y $prefix
}

proc pins_west_to_east {names} {
  set block [ord::get_db_block]
  set keyed {}
  foreach name $names {
    set box [[find_held_iterm $name] getBBox]
    lappend keyed [list [$box xMin] $name]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Group the held pins by root net and kind
set groups {}
foreach held $::held_clock_pins {
  lassign $held pin net
  set kind [lindex [split $pin "/"] end]
  dict lappend groups "$net $kind" $pin
}

# Run each trunk in the band just north of the lanes, and the SRAM trees under the macros' row
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scpa_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set band_y [expr {double($lane_top) / $dbu + 1.08}]
dict for {key pins} $groups {
  lassign $key net kind
  set root [$block findNet $net]
  if {$kind eq "seg_clk"} {
    foreach pin $pins {
      [find_held_iterm $pin] connect $root
    }
    continue
  }
  set y $band_y
  if {$kind eq "clk"} {
    set sram [[find_held_iterm [lindex $pins 0]] getInst]
    set y [expr {double([[$sram getBBox] yMin]) / $dbu - 2.16}]
  }

  # Give a trunk that is short of insertion delay a root mux of its own, a copy of the root mux
  # with the same inputs, beside the trunk's top buffer under the port at the strip's middle.
  # The placer left the ring_clk mux 28 um west of it, and on that wire the mux took 53 ps into
  # 79 ps of slew (top-final-17). Moved there, the one mux still drove the register tree's root
  # buffers 36 and 58 um west and took 56.9 ps into 92 ps of slew, and the lanes' ring registers
  # reached 356.2 ps at SS (top-final-21). The register tree keeps the mux it was built on.
  if {$kind in $::env(CLOCK_TRUNK_OWN_MUX)} {
    set xs {}
    foreach pin $pins {
      set box [[find_held_iterm $pin] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set mux [[$root getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$mux getMaster] ${kind}_trunk_mux]
    $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [lindex [$mux getLocation] 1]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${kind}_trunk_mux_net]
    $copy_net setSigType CLOCK
    foreach iterm [$mux getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT"} {
        [$copy findITerm $name] connect $copy_net
      } elseif {[$iterm getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$iterm getNet]
      }
    }
    utl::info FLW 970 "Gave the trunk of $net a root mux of its own, [$copy getName], beside its top buffer."
    set root $copy_net
  }
  build_trunk [pins_west_to_east $pins] $root $::env(CLOCK_TRUNK_CELL) $y trunk_$kind
  utl::info FLW 961 [format "Trunk for %d %s pins on %s at y %.2f." [llength $pins] $kind $net $y]
}

# Hang the held ring source registers on the ring register tree through two buffers of their
# own: a repeater beside the leaf buffer that stands nearest them, fed from the net above that
# leaf, and a buffer at the registers' centre. Straight on the ring trunk's leaf they saw 101 ps
# of clock slew at TT (signoff-top-6). Behind one buffer fed from the nearest leaf, that leaf's
# 104 um wire west to the buffer ran on the signal layers, took 56.3 ps into 170 ps of slew at
# SS, and left six registers on the leaf at 87.9 ps of slew at TT (top-final-21). The repeater's
# net drives a buffer alone, so the router gives it the clock layers. They launch lane 0's ring
# inputs, whose registers capture about 140 ps after the top's ring registers, and the skew
# schedule gives them a group of their own.
proc ungated_from {net root} {
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[$net getId] == [$root getId]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set hung_iterms [lmap held $::held_ring_sources {find_held_iterm [lindex $held 0]}]
set ring_root [$block findNet [lindex $::held_ring_sources 0 1]]
set xs [lmap iterm $hung_iterms {lindex [[$iterm getInst] getLocation] 0}]
set ys [lmap iterm $hung_iterms {lindex [[$iterm getInst] getLocation] 1}]
set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set leaf NULL
set nearest 1e12
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getId] == [$ring_root getId]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[string match trunk_* [$net getName]] || ![ungated_from $net $ring_root]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set leaf $net
  }
}
if {$leaf eq "NULL"} {
  error "no buffered net of the ring register tree for the ring source registers"
}
set leaf_buffer [[$leaf getFirstOutput] getInst]
set above [[$leaf_buffer findITerm A] getNet]
set source_master [[ord::get_db] findMaster $::env(CLOCK_RING_SOURCE_CELL)]
set repeater [odb::dbInst_create $block $source_master ring_source_repeater]
$repeater setLocation {*}[$leaf_buffer getLocation]
$repeater setPlacementStatus PLACED
[$repeater findITerm A] connect $above
set repeater_net [odb::dbNet_create $block ring_source_repeater_net]
$repeater_net setSigType CLOCK
[$repeater findITerm Y] connect $repeater_net
set buffer [odb::dbInst_create $block $source_master ring_source_buffer]
$buffer setLocation $centre_x $centre_y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $repeater_net
set net [odb::dbNet_create $block ring_source_buffer_net]
$net setSigType CLOCK
[$buffer findITerm Y] connect $net
foreach iterm $hung_iterms {
  $iterm connect $net
}
utl::info FLW 966 [format "Hung %d ring source registers on %s through ring_source_repeater and ring_source_buffer, %.1f um apart." \
  [llength $hung_iterms] [$above getName] [expr {double($nearest) / $dbu}]]

# Give the registers far from their leaf buffer a buffer of their own, one on each side of it,
# at least halfway to them and driven from the net above that leaf buffer, so that they still
# pass one buffer there. The builder left leaves that reach registers 90 um away, whose clock pins then saw up to 95 ps
# of slew at TT against 60 ps (top-final-16). Lanes and SRAMs keep their trunks.
set reach [expr {round($::env(CLOCK_LEAF_REACH) * $dbu)}]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set split 0
set among 0
set nearer 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set above [[[$driver getInst] findITerm A] getNet]
  if {$above eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm getIoType] ne "INPUT" || [$master getType] ne "CORE" || ![$master isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend far [expr {$x < $driver_x ? "west" : "east"}] $iterm
    }
  }
  dict for {side iterms} $far {
    # Split each side's far registers into clusters no wider than the reach. One group that
    # took a register 2 um from its buffer and three 80 um away left those three at 71.6 ps of
    # clock-pin slew at TT (top-final-23).
    set clusters {}
    set cluster {}
    set first_x 0
    foreach iterm [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $iterms] {
      set x [lindex [[$iterm getInst] getLocation] 0]
      if {$cluster ne {} && $x - $first_x > $reach} {
        lappend clusters $cluster
        set cluster {}
      }
      if {$cluster eq {}} {
        set first_x $x
      }
      lappend cluster $iterm
    }
    lappend clusters $cluster
    foreach cluster $clusters {
      set xs [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 1}]
      set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set name clock_leaf_[incr split]
      set buffer [odb::dbInst_create $block $leaf_master $name]
      $buffer setPlacementStatus PLACED
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > 2 * $reach} {
        # A cluster more than twice the reach away gets its buffer among its registers. Its
        # input net drives buffers alone, so the router gives that long wire the clock layers.
        $buffer setLocation $centre_x $centre_y
        incr among
      } else {
        # Halfway to the cluster's centre, or nearer to it until no register of the cluster lies
        # more than the reach from the buffer. Halfway left one register 57 um from its buffer,
        # 29 um beyond the other seven, at 60.2 ps of clock-pin slew at TT (top-final-34).
        foreach step {10 11 12 13 14 15 16 17 18 19 20} {
          set part [expr {$step / 20.0}]
          set buffer_x [expr {round($driver_x + $part * ($centre_x - $driver_x))}]
          set buffer_y [expr {round($driver_y + $part * ($centre_y - $driver_y))}]
          set farthest [tcl::mathfunc::max {*}[lmap x $xs y $ys {
            expr {abs($x - $buffer_x) + abs($y - $buffer_y)}}]]
          if {$farthest <= $reach} {
            break
          }
        }
        if {$step > 10} {
          incr nearer
        }
        $buffer setLocation $buffer_x $buffer_y
      }
      [$buffer findITerm A] connect $above
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$buffer findITerm Y] connect $leaf_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
}
utl::info FLW 962 "Gave $split groups of far registers a leaf buffer of their own, $among of them among their registers\
  and $nearer nearer than halfway."
detailed_placement

# Time the built tree with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/clock_schedule.tcl
source $::env(FLOW_SCRIPTS)/clock_delay.tcl

# Delay each group toward its offset, with the functional clocks alone
set_case_analysis 0 [get_ports test_mode]
set schedule_rows [schedule_rows $::env(SKEW_SCHEDULE) $::env(SKEW_SCHEDULE_LEVEL)]

# Let each core_clk gate drive its subtree where the tree builder left a lone buffer below it.
# The latest top register, which sets scan_clk's insertion too, came 8.5 ps earlier in the
# estimate from placement (top13-r2).
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
    lift_clock_gates [[[$iterm getInst] findITerm Y] getNet] $::env(CLOCK_GATE_BYPASS_LOADS) 0
  }
}
set trimmed [trim_balance_buffers core_clk top_registers $schedule_rows \
  $::env(CLOCK_TRIM_LATE) $::env(CLOCK_TRIM_EARLY) 4]
utl::info FLW 967 "Took $trimmed balancing buffers out of late top register branches."
set advanced [advance_late_branches core_clk top_registers $schedule_rows \
  $::env(CLOCK_ADVANCE_LATE) 3 $::env(CLOCK_ADVANCE_SINKS)]
utl::info FLW 978 "Moved late top register branches $advanced times one buffer up the tree."

# Put one delay cell ahead of each small branch that ends well before the top registers' mean.
# The placer set interp.sample_slot[0]'s y_sum clock gate beside a balancing buffer, with no leaf
# buffer ahead of it, and its 28 result registers routed at 254.4 ps against a latest top
# register of 336.9 ps, 2.4 ps beyond the 80 ps the schedule allows (top-final-24). A branch is
# a clock gate or buffer whose sinks, at most max_sinks, are all registers of the group; the
# largest early branch takes the cell, the highest cell of equal branches first, and none below
# it. One cell gives 25 to 30 ps, so a branch ending more than early below the mean stays below
# it.
proc delay_early_branches {clock group rows early cell max_sinks} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [group_of_pins $clock $rows [clock_sink_pins $clock $rows]]
  set latency {}
  set total 0.0
  foreach {pin sink_group} $groups {
    if {$sink_group eq $group} {
      dict set latency $pin [pin_latency $pin]
      set total [expr {$total + [dict get $latency $pin]}]
    }
  }
  set mean [expr {$total / [dict size $latency]}]

  set candidates {}
  foreach inst [$block getInsts] {
    set input [clock_through_pin $inst]
    set output [clock_out_pin $inst]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks [net_sink_pins [$output getNet]]
    if {$sinks eq {} || [llength $sinks] > $max_sinks
        || [lsearch -exact -not [lmap pin $sinks {dict exists $latency $pin}] 1] >= 0} {
      continue
    }
    set most [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $latency $pin}]]
    if {$most >= $mean - $early} {
      continue
    }
    set input_pin [string map {\\ {}} "[$inst getName]/[[$input getMTerm] getName]"]
    lappend candidates [list [llength $sinks] [pin_latency $input_pin] $input_pin $sinks $most \
      [[$input getNet] getName]]
  }

  set taken {}
  set count 0
  foreach candidate [lsort -integer -decreasing -index 0 [lsort -real -increasing -index 1 $candidates]] {
    lassign $candidate size arrival input_pin sinks most net
    if {[lsearch -exact -not [lmap pin $sinks {dict exists $taken $pin}] 0] >= 0} {
      continue
    }
    foreach pin $sinks {
      dict set taken $pin 1
    }
    incr count
    puts [format "early branch: %s, %d sinks, latest %.1f ps against a mean of %.1f ps" \
      $input_pin $size $most $mean]
    insert_buffer -net $net -load_pins [get_pins $input_pin] \
      -buffer_cell $cell -buffer_name early_delay_$count -net_name early_delay_net_$count
  }
  return $count
}
set delayed [delay_early_branches core_clk top_registers $schedule_rows \
  $::env(CLOCK_DELAY_EARLY) $::env(CLOCK_DELAY_CELL) $::env(CLOCK_DELAY_EARLY_SINKS)]
utl::info FLW 979 "Put a delay cell ahead of $delayed early top register branches."
apply_clock_schedule $::env(SKEW_SCHEDULE_LEVEL) $::env(SKEW_SCHEDULE) $::env(CLOCK_DELAY_CELL) 20 2

# Find the top's core and ring registers while the functional clocks select
set core_pins [clock_sink_pins core_clk {}]
set ring_pins [clock_sink_pins ring_clk {}]
unset_case_analysis [get_ports test_mode]
detailed_placement

# Follow a net back through single-input cells to see whether a port drives it
proc traces_to_net {net target depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  if {[$net getId] == [$target getId]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [traces_to_net [$iterm getNet] $target [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Put a chain of delay cells ahead of one pin
proc delay_pin {iterm count cell} {
  set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set net [[$iterm getNet] getName]
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::shift_delay_count]
    insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell $cell \
      -buffer_name shift_delay_$index -net_name shift_delay_net_$index
    set net shift_delay_net_$index
  }
}

# Delay scan_clk into the ring tree and into the lanes where they lead the top's core registers
# by more than the shift schedule allows. The counts come from scan_clk's own arrivals with
# test_mode high, and one delay cell gives about 30 ps.
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scpa_lane"} {
    lappend lanes $inst
  }
}
set lane_pins [lmap inst $lanes {string map {\\ {}} "[$inst getName]/scan_clk"}]
estimate_parasitics -placement
set_case_analysis 1 [get_ports test_mode]
set ring_scan [mean_latency $ring_pins]

# Time the core tree and the lanes' pins without the ring mux's scan_clk input, which stands
# 36 um west of the port and loads the port's net until its delay chain's first cell moves under
# the port below. With it, the core registers read 12 ps late and the ring tree drew a cell too
# many (top-cts-22c).
set ring_mux_inputs {}
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  set input [[$iterm getInst] findITerm A1]
  if {![string match *_trunk_mux [[$iterm getInst] getName]] && $input ne "NULL" \
        && [$input getNet] ne "NULL" && [[$input getNet] getId] == [$scan_net getId]} {
    lappend ring_mux_inputs $input
  }
}
if {[llength $ring_mux_inputs] != 1} {
  utl::error FLW 976 "Found [llength $ring_mux_inputs] ring_clk muxes on scan_clk, where one was expected."
}
foreach iterm $ring_mux_inputs {
  $iterm disconnect
}
estimate_parasitics -placement
set core_scan [mean_latency $core_pins]
set lane_scan [mean_latency $lane_pins]
foreach iterm $ring_mux_inputs {
  $iterm connect $scan_net
}
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]

# Read the shift-mode offsets of the ring registers and the lanes' scan_clk pins from the core
# registers. The ring tree keeps at least one cell, under the port, so that the ring mux's 36 um
# input wire stays off the port's net.
set shift_offsets {}
foreach row [schedule_rows $::env(SKEW_SCHEDULE) scpa_top_shift] {
  dict set shift_offsets [dict get $row group] [dict get $row offset_ps]
}
set ring_cells [expr {max(1, round(($core_scan + [dict get $shift_offsets ring_registers] - $ring_scan) / 30.0))}]
set lane_cells [expr {max(0, round(($core_scan + [dict get $shift_offsets lane_scan_pins] - $lane_scan) / 30.0))}]

set ::shift_delay_count 0
set ring_net [[$block findBTerm ring_clk] getNet]
foreach iterm [$ring_net getITerms] {
  # The trunk's own mux passes scan_clk only to the lanes' ring_clk pins, where the constraints
  # stop it
  if {[string match *_trunk_mux [[$iterm getInst] getName]]} {
    continue
  }
  foreach input [[$iterm getInst] getITerms] {
    if {[$input getIoType] eq "INPUT" && [$input getId] != [$iterm getId] \
          && [traces_to_net [$input getNet] $scan_net 0]} {
      delay_pin $input $ring_cells $::env(CLOCK_DELAY_CELL)
    }
  }
}
foreach inst $lanes {
  delay_pin [$inst findITerm scan_clk] $lane_cells $::env(CLOCK_DELAY_CELL)
}

# Move the first cell of each chain on the port's net under the scan_clk port. The ring_clk mux
# stays where the tree was built on it, 36 um west of the port, and a chain placed beside it ran
# the port's net there: scan_clk then reached the core registers and the lanes' pins 15 ps later
# (top-cts-22a).
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[string match shift_delay_* [$inst getName]]} {
    $inst setLocation $port_x [lindex [$inst getLocation] 1]
  }
}
utl::info FLW 969 [format "Shift delay: scan_clk at the core registers %.1f ps, ring registers %.1f ps, lane pins %.1f ps; %d cells into the ring tree and %d into each lane." \
  $core_scan $ring_scan $lane_scan $ring_cells $lane_cells]
detailed_placement

# Hold the ring outputs to a later budget than their own. Flat, their budget counts from the
# mean over every ring register, the lanes' included, which sits about 115 ps after the top's
# ring registers at SS and 75 ps at FF, and the outputs missed hold by 22 and 30 ps there
# (flat_timing.py on the clustered tree). A 10 ns ring leaves the setup side untouched.
set_output_delay {*}[at_mean_arrival ring_clk] -min -$::env(RING_OUTPUT_HOLD) \
  [get_ports {ring_out_data[*] ring_out_valid}]

# Hold the ring outputs to the shift budget as well. The ring registers lead the core registers
# by about 100 ps in shift mode, and the test controller samples the ring outputs against
# scan_clk's mean arrival.
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay [get_ports {ring_out_data[*] ring_out_valid}]

# Repair setup and hold at both corners on the scheduled tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
