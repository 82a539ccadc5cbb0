# Clock latency at every sink

# Read the clock gates without their test-enable condition
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register without scan_clk in shift mode. The check writes copies of the sequential Liberty
# with that condition taken off, as sign-off does, and the session reads those instead.
if {[info exists ::env(CHECK_GATE_LIBERTY)]} {
  rename read_liberty read_stock_liberty
  proc read_liberty {args} {
    set copy [file join $::env(CHECK_GATE_LIBERTY) [file tail [lindex $args end]]]
    if {[file exists $copy]} {
      puts "liberty: $copy"
      lset args end $copy
    }
    read_stock_liberty {*}$args
  }
}

source [file join [file dirname [info script]] timing_session.tcl]

# Latest rise at a clock pin for each clock, in ps from the source edge that caused it
proc rise_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {![dict exists $found $clock] || [lindex [dict get $found $clock] 0] < $latency} {
      dict set found $clock [list $latency $edge]
    }
  }
  $paths finish
  return $found
}

proc report_sink {kind pin} {
  set name [get_full_name $pin]
  set latencies [rise_latencies $pin]
  if {![dict size $latencies]} {
    # Unused spare flops have their clock pins tied low
    if {$kind eq "register" && [regexp {(^|/)spare_[^/]*/[^/]+$} $name]} {
      puts "spare $kind $name"
    } else {
      puts "unreached $kind $name"
    }
  }
  dict for {clock figures} $latencies {
    lassign $figures latency edge
    puts [format "sink %s %s %.2f %s %s" $clock $kind $latency $edge $name]
  }
}

# Parasitic annotation
if {[llength $spefs]} {
  report_annotation
}

# Search once before walking the paths
sta::worst_slack_cmd max

# Clocks
foreach clock [all_clocks] {
  puts [format "clock %s %.3f %s" [get_name $clock] [get_property $clock period] \
    [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]]
}

# Clock pins of macros
# OpenSTA counts the SRAMs among the registers, since their pins have timing checks. They are
# reported as macros, so that only a schedule row that names them gives them a group.
set macro_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name !~ *_ASAP7_75t_*"] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set macro_pins [get_full_name $pin] 1
      report_sink macro $pin
    }
  }
}

# Register clock pins
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $macro_pins [get_full_name $pin]]} {
    report_sink register $pin
  }
}
puts "latency dump complete"
