# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave spare flops off the chains, because their clock pins stay tied low until an ECO uses them
proc chain_flop {inst} {
  return [expr {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Collect each chain's scan flops by the functional clock that reaches them.
# The SDC holds test_mode at 0, so every register sees exactly one functional clock.
set chain_clock {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] bit clock
  dict lappend chain_clock $clock $bit
}
set domain {}
dict for {clock bits} $chain_clock {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {![chain_flop $inst]} {
      continue
    }
    if {[dict exists $domain $inst]} {
      utl::error FLW 920 "Scan flop [$inst getName] is clocked by $clock and [dict get $domain $inst]."
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[chain_flop $inst] && ![dict exists $domain $inst]} {
    utl::error FLW 921 "Scan flop [$inst getName] is on no chain clock."
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in columns, down the first and up the next, so a chain starts and ends at the north edge
proc serpentine {insts column_count} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
  set order {}
  set size [expr {double([llength $by_x]) / $column_count}]
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {int(round($column * $size))}]
    set last [expr {int(round(($column + 1) * $size)) - 1}]
    set members [lmap entry [lrange $by_x $first $last] {
      set inst [lindex $entry 0]
      list $inst [lindex [centre $inst] 1]
    }]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}

proc falling_edge {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "Port $name is missing."
  }
  return $bterm
}

set column_width $::env(SCAN_COLUMN_WIDTH)
dict for {clock bits} $chain_clock {
  set members [dict keys [dict filter $domain value $clock]]

  # Split the domain into one slice per chain, west to east
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [centre $inst] 0] }]]
  set slice [expr {double([llength $by_x]) / [llength $bits]}]
  set index 0
  foreach bit $bits {
    set first [expr {int(round($index * $slice))}]
    set last [expr {int(round(($index + 1) * $slice)) - 1}]
    set insts [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    incr index

    # Choose an even column count near the column width
    set xs [lmap inst $insts { lindex [centre $inst] 0 }]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set column_count [expr {max(2, 2 * int(round($span / $column_width / 2)))}]
    set chain [serpentine $insts $column_count]

    # Move falling-edge flops to the head of the chain. Each then launches half a cycle before
    # the rising-edge flop behind it captures, so the chain shifts without a lockup latch.
    set falling {}
    set rising {}
    foreach inst $chain {
      if {[falling_edge $inst]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set chain [concat $falling $rising]

    # Keep a synchronizer's first stage off the end of the chain
    if {[first_stage [lindex $chain end]]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {![first_stage $inst] && ![falling_edge $inst]} {
          break
        }
      }
      if {$position < 0} {
        utl::error FLW 925 "Scan chain $bit has no rising-edge flop to end on."
      }
      set tail [lindex $chain $position]
      set chain [linsert [lreplace $chain $position $position] end $tail]
    }

    # Stop on an order that can't shift
    set previous_rising 0
    foreach inst $chain {
      if {[falling_edge $inst] && $previous_rising} {
        utl::error FLW 926 "Scan chain $bit has falling-edge flop [$inst getName] after a rising-edge flop."
      }
      set previous_rising [expr {![falling_edge $inst]}]
    }
    if {[first_stage [lindex $chain end]] || [falling_edge [lindex $chain end]]} {
      utl::error FLW 927 "Scan chain $bit ends on [[lindex $chain end] getName]."
    }

    # Connect scan_in to the first flop and each QN to the next SI.
    # SDFH and SDFL have only QN, so the data inverts at every flop along the chain.
    set scan_in [net_of_port $block "scan_in\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    set length 0
    set previous ""
    foreach inst $chain {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
      if {$previous ne ""} {
        lassign [centre $previous] x0 y0
        lassign [centre $inst] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }

    # Move scan_out from its tie cell to the last flop, then drop the tie if nothing else uses it
    set scan_out [net_of_port $block "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              incr used
            }
          }
          if {$used == 0} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }

    utl::info FLW 923 [format "Scan chain %d on %s: %d flops (%d falling-edge) in %d columns, %.0f um, ends at %s." \
      $bit $clock [llength $chain] [llength $falling] $column_count [expr {double($length) / $dbu}] \
      [[lindex $chain end] getName]]
  }
}

# Buffer the scan ports at their pins, because the flow buffered the ports before the chains
# reached them. Ports that meet a lane's pin keep the lane's own buffer.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set bare 0
      break
    }
    if {![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  # Put the buffer between the pin and the rest of the net
  set name [string map {[ _ ] _} [$bterm getName]]buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  utl::info FLW 924 "Scan port [$bterm getName] buffered."
}
