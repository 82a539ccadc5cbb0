# Skew schedule: groups, latency and delay insertion

# Read the schedule rows of one level
proc schedule_rows {path level} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [split [lindex $lines 0] ","]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line ","] {
      dict set row $key $value
    }
    if {[dict get $row level] eq $level} {
      lappend rows $row
    }
  }
  if {$rows eq {}} {
    error "skew schedule: no rows for $level in $path"
  }
  return $rows
}

# Clock pins of one clock's sinks, registers and listed macro pins
proc clock_sink_pins {clock rows} {
  set pins {}
  set block [ord::get_db_block]
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    # Macros count as registers in STA, but only a row that names their pins takes them
    set name [get_full_name $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    lappend pins $name
  }
  foreach row $rows {
    if {[dict get $row clock] ne $clock} {
      continue
    }
    foreach pattern [dict get $row sinks] {
      if {[string first "/" $pattern] >= 0} {
        foreach pin [get_pins -quiet $pattern] {
          lappend pins [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Give every sink pin of a clock its group, the first row whose pattern matches
proc group_of_pins {clock rows pins} {
  set groups {}
  foreach pin $pins {
    set instance [file dirname $pin]
    foreach row $rows {
      if {[dict get $row clock] ne $clock} {
        continue
      }
      set found 0
      foreach pattern [dict get $row sinks] {
        set subject [expr {[string first "/" $pattern] >= 0 ? $pin : $instance}]
        if {$pattern ne "*" && [string match $pattern $subject]} {
          set found 1
        }
      }
      if {$found} {
        dict set groups $pin [dict get $row group]
        break
      }
    }
    if {![dict exists $groups $pin]} {
      foreach row $rows {
        if {[dict get $row clock] eq $clock && [dict get $row sinks] eq "*"} {
          dict set groups $pin [dict get $row group]
        }
      }
    }
  }
  return $groups
}

# Latest rising arrival of the clock at a pin, in ps
proc pin_latency {pin} {
  return [expr {double([get_property [get_pins $pin] arrival_max_rise])}]
}

# Mean, least and most latency of each group
proc group_latencies {groups} {
  set sums {}
  foreach {pin group} $groups {
    set latency [pin_latency $pin]
    if {![dict exists $sums $group]} {
      dict set sums $group [list 0 0.0 1e9 -1e9]
    }
    lassign [dict get $sums $group] count total least most
    dict set sums $group [list [incr count] [expr {$total + $latency}] \
      [expr {min($least, $latency)}] [expr {max($most, $latency)}]]
  }
  set result {}
  dict for {group figures} $sums {
    lassign $figures count total least most
    dict set result $group [list [expr {$total / $count}] $least $most $count]
  }
  return $result
}
