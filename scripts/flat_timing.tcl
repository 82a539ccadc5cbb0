# Flat slack of one mode and corner

source [file join [file dirname [info script]] timing_session.tcl]

# Parasitic annotation
report_annotation

# Registers that no clock reaches
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
# Unused spare flops have their clock pins tied low, so they are counted apart
set registers 0
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} {
    incr registers
  } elseif {[regexp {(^|/)spare_[^/]*/[^/]+$} $name]} {
    incr spares
  } else {
    incr registers
    incr unclocked
  }
}
puts [format "registers %d unclocked %d spares %d" $registers $unclocked $spares]

proc name_of {object} {
  return [expr {$object eq "NULL" || $object eq "" ? "none" : [get_full_name $object]}]
}

# Worst slack, total negative slack and the worst path of each check
# The totals come first, because their search frees the path ends found before it.
set checks [dict get {slow {setup max hold min} fast {hold min} typical {}} $corner]
foreach {check side} $checks {
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set violations [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "result $check none"
    continue
  }
  set worst [lindex $ends 0]
  puts [format "result %s %.2f %.2f %d %s %s %s %s" $check [get_property $worst slack] $total $violations \
    [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]] \
    [name_of [get_property $worst startpoint_clock]] [name_of [get_property $worst endpoint_clock]]]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
}
puts "flat timing complete"
