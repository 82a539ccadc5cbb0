# Lane FIFO write pointer into the read window

source [file join [file dirname [info script]] timing_session.tcl]

report_annotation
sta::worst_slack_cmd max

# Arrivals of one transition at a pin, as {clock source_edge seconds}
proc arrivals {pin transition side clock_only} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock (?:prop|ideal)\))?} [$path tag] -> clock mark on_clock]} {
      continue
    }
    if {$clock_only != ($on_clock ne "")} {
      continue
    }
    lappend found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] [$path arrival]]
  }
  $paths finish
  return $found
}

# Earliest or latest arrival of one clock, in ps
proc extreme {found clock side} {
  set best ""
  foreach item $found {
    lassign $item name edge seconds
    if {$name ne $clock} continue
    set value [expr {$seconds * 1e12}]
    if {$best eq "" || ($side eq "max" ? $value > $best : $value < $best)} {
      set best $value
    }
  }
  return $best
}

proc clocks_of {found} {
  set names {}
  foreach item $found {
    if {[lindex $item 0] ni $names} {
      lappend names [lindex $item 0]
    }
  }
  return $names
}

# Active clock edge of a register and its setup and hold to D, per data transition
proc register_arcs {cell} {
  set clock_pin [get_pins [get_full_name $cell]/CLK]
  set data_pin [get_full_name [get_pins [get_full_name $cell]/D]]
  set result [dict create active "" setup_rise "" setup_fall "" hold_rise "" hold_fall ""]
  set vertex [lindex [$clock_pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role eq "Reg Clk to Q"} {
      dict set result active [[lindex [$edge timing_arcs] 0] from_edge_name]
      continue
    }
    if {$role ni {setup hold} || [get_full_name [$edge to_pin]] ne $data_pin} continue
    foreach arc [$edge timing_arcs] {
      set key ${role}_[$arc to_edge_name]
      foreach seconds [$edge arc_delays $arc] {
        set value [expr {$seconds * 1e12}]
        if {[dict get $result $key] eq "" || $value > [dict get $result $key]} {
          dict set result $key $value
        }
      }
    }
  }
  $edges finish
  return $result
}

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.2f $value]}]
}

# Registers of core_clk
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_registers [get_full_name $cell] 1
}

set period [expr {[get_property [get_clocks core_clk] period]}]
puts [format "period %.3f" $period]

# Each lane's write pointer bits into both first stages
# The writer of each bit is found by fan-in, because synthesis shares the Gray code's top bit
# with the binary pointer's register.
set lanes {}
foreach cell [get_cells -quiet {lane_slot[*].lane}] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
puts "lanes [llength $lanes]"
foreach lane $lanes {
  regexp {lane_slot\[(\d+)\]} $lane -> slot
  foreach {stage group} {rise g_write_gray_sync fall g_write_gray_fall_sync} {
    set stages [get_cells -quiet "$lane/read_side.${group}*.sync.stage1*"]
    puts "group $slot $stage [llength $stages]"
    foreach cell $stages {
      set name [get_full_name $cell]
      if {![regexp "${group}\\\[(\\d+)\\\]" $name -> bit]} continue

      # core_clk registers that feed this first stage
      set sources {}
      foreach start [get_fanin -to [get_pins $name/D] -flat -only_cells -startpoints_only] {
        if {[dict exists $core_registers [get_full_name $start]]} {
          lappend sources $start
        }
      }
      if {[llength $sources] != 1} {
        puts "path $slot $bit $stage writers [llength $sources]"
        continue
      }
      set writer [lindex $sources 0]

      # core_clk at the writer, the pointer at the first stage, seg_clk at the first stage
      set writer_clock [get_pins [get_full_name $writer]/CLK]
      set data [get_pins $name/D]
      set arcs [register_arcs $cell]
      set active [dict get $arcs active]
      set clock_early [arrivals [get_pins $name/CLK] $active min 1]
      set clock_late [arrivals [get_pins $name/CLK] $active max 1]
      set segment_clocks [clocks_of $clock_late]
      set segment [lindex $segment_clocks 0]
      set nominal [expr {$stage eq "rise" ? 0.0 : $period / 2}]
      set line [list path $slot $bit $stage writers 1 writer [get_full_name $writer] \
        active [expr {$active eq "" ? "none" : $active}] \
        segment_clocks [join $segment_clocks ,] \
        core_min [figure [extreme [arrivals $writer_clock rise min 1] core_clk min]] \
        core_max [figure [extreme [arrivals $writer_clock rise max 1] core_clk max]]]
      foreach transition {rise fall} {
        lappend line data_${transition}_min [figure [extreme [arrivals $data $transition min 0] core_clk min]]
        lappend line data_${transition}_max [figure [extreme [arrivals $data $transition max 0] core_clk max]]
      }
      set early [extreme $clock_early $segment min]
      set late [extreme $clock_late $segment max]
      lappend line clock_min [figure [expr {$early eq "" ? "" : $early - $nominal}]]
      lappend line clock_max [figure [expr {$late eq "" ? "" : $late - $nominal}]]
      foreach key {setup_rise setup_fall hold_rise hold_fall} {
        lappend line $key [figure [dict get $arcs $key]]
      }
      puts [join $line " "]
    }
  }
}
puts "window dump complete"
