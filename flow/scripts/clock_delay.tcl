# Delay insertion toward the skew schedule

# Input through which a clock passes a tree cell, or NULL
proc clock_through_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Output of a tree cell
proc clock_out_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Database names escape the brackets that STA names leave bare
proc database_groups {groups} {
  set result {}
  foreach {pin group} $groups {
    dict set result [string map {[ \\[ ] \\]} $pin] $group
  }
  return $result
}

# Database pin of a pin name
proc find_iterm {pin} {
  set split [string last "/" $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "skew schedule: no instance for $pin"
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# Groups of the sinks below a clock net
proc net_sink_groups {net groups memo_name} {
  upvar 1 $memo_name memo
  set name [$net getName]
  if {[info exists memo($name)]} {
    return $memo($name)
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $groups $pin]} {
      lappend found [dict get $groups $pin]
      continue
    }
    set through [clock_through_pin $inst]
    if {$through ne "NULL" && [$through getId] == [$iterm getId]} {
      set output [clock_out_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[net_sink_groups [$output getNet] $groups memo]
      }
    }
  }
  set memo($name) [lsort -unique $found]
  return $memo($name)
}

# Pins where one group's subtree leaves the shared tree, by net
proc insertion_points {group groups memo_name} {
  upvar 1 $memo_name memo
  set block [ord::get_db_block]
  set points {}
  foreach {pin sink_group} $groups {
    if {$sink_group ne $group} {
      continue
    }
    set iterm [find_iterm $pin]

    # Climb while the net above feeds this group alone
    while {[net_sink_groups [$iterm getNet] $groups memo] eq [list $group]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set through [clock_through_pin [$driver getInst]]
      if {$through eq "NULL" || [$through getNet] eq "NULL"} {
        break
      }
      set iterm $through
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [[$iterm getNet] getName]
    if {![dict exists $points $net] || $name ni [dict get $points $net]} {
      dict lappend points $net $name
    }
  }
  return $points
}

# Move a group's points one buffer up the tree, where the driving cell is a buffer
proc advance_points {points} {
  set moved 0
  dict for {net pins} $points {
    set net_object [[ord::get_db_block] findNet $net]
    set driver [$net_object getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    foreach pin $pins {
      set iterm [find_iterm $pin]
      $iterm disconnect
      $iterm connect $above
    }
    incr moved
  }
  return $moved
}

# Bring each group toward its offset. Late groups first move up the tree as far as they can,
# then every group that is early for its offset gets buffers ahead of it.
proc apply_clock_schedule {level schedule buffer_cell rounds {most_buffers 1}} {
  set rows [schedule_rows $schedule $level]
  set clocks [lsort -unique [lmap row $rows {dict get $row clock}]]
  set offsets {}
  foreach row $rows {
    dict set offsets [dict get $row group] [dict get $row offset_ps]
  }

  foreach phase {advance delay} {
    for {set round 1} {$round <= $rounds} {incr round} {
      estimate_parasitics -placement
      set changed 0
      foreach clock $clocks {
        set groups [group_of_pins $clock $rows [clock_sink_pins $clock $rows]]
        set latencies [group_latencies $groups]

        # Measure from the reference group. A group that stays late for its offset is left
        # there, because delaying the reference after it chased the whole domain upwards: each
        # buffer overshot the 12 ps tolerance, and the top's registers went from 329 to 357 ps
        # (top_t3).
        set base -1e9
        dict for {group figures} $latencies {
          if {[dict get $offsets $group] == 0} {
            set base [lindex $figures 0]
            break
          }
        }
        array unset memo
        dict for {group figures} $latencies {
          set mean [lindex $figures 0]
          set need [expr {$base + [dict get $offsets $group] - $mean}]
          puts [format "skew schedule %s round %d: %s %s mean %.1f ps, %d sinks, needs %+.1f ps" \
            $phase $round $clock $group $mean [lindex $figures 3] $need]
          if {$base < -1e8 || abs($need) < 12.0} {
            continue
          }
          set points [insertion_points $group [database_groups $groups] memo]

          # Move a late group up the tree
          if {$phase eq "advance" && $need < 0} {
            incr changed [advance_points $points]
          }

          # Put buffers ahead of each point of an early group, about one for every 30 ps
          if {$phase eq "delay" && $need > 0} {
            set count [expr {min($most_buffers, max(1, int($need / 30.0)))}]
            dict for {net pins} $points {
              for {set buffer 0} {$buffer < $count} {incr buffer} {
                set index [incr ::clock_delay_count]
                insert_buffer -net $net -load_pins $pins -buffer_cell $buffer_cell \
                  -buffer_name clock_delay_$index -net_name clock_delay_net_$index
                set net clock_delay_net_$index
              }
              incr changed
            }
          }
        }
      }
      if {$changed == 0} {
        break
      }
    }
  }
}

# Sink pins below a clock net, in STA names, through buffers, inverters and gates
proc net_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set through [clock_through_pin $inst]
    if {$through ne "NULL" && [$through getId] == [$iterm getId]} {
      set output [clock_out_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[net_sink_pins [$output getNet]]
      }
      continue
    }
    lappend pins [string map {\\[ [ \\] ]} "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Take out the tree builder's balancing buffers where a whole branch stays late. The builder
# pads the shallow gated branches to its estimate of the deepest one, and the routed top then
# had 48 sample and 36 grid registers 45 to 55 ps above the group's mean, with the latest at
# 374 ps (top-final-15). A buffer goes when the branch's latest sink lies more than the late
# margin above the mean, and every sink below it stays above the mean less the early margin
# without it.
proc trim_balance_buffers {clock group rows late early rounds} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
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

    # Branches below each balancing buffer that serve this group alone
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set output [clock_out_pin $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set sinks [net_sink_pins [$output getNet]]
      if {$sinks eq {} || [lsearch -exact -not [lmap pin $sinks {dict exists $latency $pin}] 1] >= 0} {
        continue
      }
      set name [$inst getName]
      set delay [expr {[pin_latency $name/Y] - [pin_latency $name/A]}]
      set least [tcl::mathfunc::min {*}[lmap pin $sinks {dict get $latency $pin}]]
      set most [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $latency $pin}]]
      set verdict kept
      if {$most > $mean + $late && $least - $delay >= $mean - $early} {
        lappend candidates [list $most $inst $sinks]
        set verdict candidate
      }
      puts [format "balance trim round %d: %s, %d sinks %.1f to %.1f ps, buffer %.1f ps, %s" \
        $round $name [llength $sinks] $least $most $delay $verdict]
    }

    # Take one buffer a branch each round, the latest branches first
    set taken {}
    set count 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate most inst sinks
      if {[lsearch -exact -not [lmap pin $sinks {dict exists $taken $pin}] 0] >= 0} {
        continue
      }
      foreach pin $sinks {
        dict set taken $pin 1
      }
      set input_net [[$inst findITerm A] getNet]
      set output_net [[clock_out_pin $inst] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr count
    }
    puts [format "balance trim round %d: %s %s mean %.1f ps, %d buffers taken out" \
      $round $clock $group $mean $count]
    incr removed $count
    if {$count == 0} {
      break
    }
  }
  return $removed
}

# Move the input of each late small branch one buffer up the tree. A buffer whose sinks, at
# most max_sinks, are all registers of the group and whose latest sink ends more than late above
# the group's mean takes its input from the net above its driver, where that driver is a buffer
# too, so that no branch crosses a clock gate. Far-register buffers and the builder's wire
# buffers hung under a deep gated subtree come out so; one register placed 160 um from its
# gate's other registers sat at 377.2 ps against a mean of 287.0 ps (top-cts-23a).
proc advance_late_branches {clock group rows late rounds max_sinks} {
  set block [ord::get_db_block]
  set advanced 0
  for {set round 1} {$round <= $rounds} {incr round} {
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
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [clock_out_pin $inst]
      set input [$inst findITerm A]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set sinks [net_sink_pins [$output getNet]]
      if {$sinks eq {} || [llength $sinks] > $max_sinks
          || [lsearch -exact -not [lmap pin $sinks {dict exists $latency $pin}] 1] >= 0} {
        continue
      }
      set most [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $latency $pin}]]
      if {$most <= $mean + $late} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set above [[[$driver getInst] findITerm A] getNet]
      if {$above eq "NULL"} {
        continue
      }
      lappend candidates [list $most $inst $sinks $above]
    }

    # The latest branches first, one move a branch each round
    set taken {}
    set count 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate most inst sinks above
      if {[lsearch -exact -not [lmap pin $sinks {dict exists $taken $pin}] 0] >= 0} {
        continue
      }
      foreach pin $sinks {
        dict set taken $pin 1
      }
      set input [$inst findITerm A]
      puts [format "late branch round %d: %s, %d sinks, latest %.1f ps, from %s to %s" \
        $round [$inst getName] [llength $sinks] $most [[$input getNet] getName] [$above getName]]
      $input disconnect
      $input connect $above
      incr count
    }
    puts [format "late branch round %d: %s %s mean %.1f ps, %d branches moved up" \
      $round $clock $group $mean $count]
    incr advanced $count
    if {$count == 0} {
      break
    }
  }
  return $advanced
}

# Net at the top of a clock tree, above its buffers
proc clock_root_net {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Lift the clock gates below a root mux onto the net of the tree's first buffer, and let each
# gate drive its subtree where the tree builder put a lone buffer with at most most_loads loads
# below it. The builder treats a gate as a sink two buffer levels down and starts a new tree
# below it, so the lane's gated seg_clk registers sat six cells below the mux, 254 ps after the
# lane's scan_clk pin (lane-final-9). A gate that took over eight buffers slowed its branch by
# 13 ps (lane13b).
proc lift_clock_gates {mux_net most_loads {lift 1}} {
  set block [ord::get_db_block]
  set lifted 0
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [[clock_root_net $net] getId] != [$mux_net getId]} {
      continue
    }

    # Climb while the buffer above is fed by another buffer
    while {$lift} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      set above_driver [$above getFirstOutput]
      if {$above_driver eq "NULL" || ![string match BUF* [[[$above_driver getInst] getMaster] getName]]} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $above
      set net $above
      incr lifted
    }

    # Take out a lone buffer below the gate
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set buffer_net [[$buffer findITerm Y] getNet]
    if {[llength [$buffer_net getITerms]] > $most_loads + 1} {
      continue
    }
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr bypassed
  }
  utl::info FLW 903 "Lifted clock gates by $lifted buffer levels below [$mux_net getName] and took out $bypassed buffers below gates."
}
