# Clock gate branch balance

# Register clock pins below a clock gate, through the tree's buffers
proc gate_sink_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Bring every clock gate's branch to the mean latency of the clock's registers. A late branch
# moves its gate one buffer up the tree, an early one gets a buffer ahead of its gate.
proc balance_gated_branches {clock buffer_cell rounds tolerance} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set total 0.0
    set count 0
    set members {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
      dict set members [string map {[ \\[ ] \\]} [get_full_name $pin]] 1
    }
    set mean [expr {$total / $count}]
    set changed 0
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      if {[$clock_pin getNet] eq "NULL"} {
        continue
      }
      set sinks [gate_sink_pins $gate]
      if {$sinks eq {} || ![dict exists $members [lindex $sinks 0]]} {
        continue
      }
      set sum 0.0
      foreach sink $sinks {
        set sum [expr {$sum + [pin_latency $sink]}]
      }
      set offset [expr {$sum / [llength $sinks] - $mean}]
      if {$offset > $tolerance} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set above [[[$driver getInst] findITerm A] getNet]
          $clock_pin disconnect
          $clock_pin connect $above
          incr changed
        }
      } elseif {$offset < -$tolerance} {
        set index [incr ::clock_delay_count]
        insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list "[$gate getName]/CLK"] \
          -buffer_cell $buffer_cell -buffer_name clock_delay_$index -net_name clock_delay_net_$index
        incr changed
      }
    }
    puts [format "gate balance round %d: %s registers mean %.1f ps, %d gates moved" \
      $round $clock $mean $changed]
    if {$changed == 0} {
      break
    }
  }
}
