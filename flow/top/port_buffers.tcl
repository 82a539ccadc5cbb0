# Top port buffers

# Buffer every port, then take the buffer off each port that meets a lane pin. The lane's own
# port buffer serves there, and a top buffer would sit in the band, so the cell word would
# climb the lane to reach it and come back down.
#
# Until release 1.2 the removal passed remove_buffers a list that it could not match, and it
# then stripped every buffer of the design, the other ports' buffers included: the ring, sample
# and control inputs met their logic with no buffer, which sign-off's port-buffer item counted
# among the lane pins. The buffers that timing-driven placement left are still stripped here
# first, as that call did, and the lane-pin buffers are now removed by name and counted.
set block [ord::get_db_block]
proc count_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
remove_buffers
buffer_ports
set lane_buffers {}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getNet] eq "NULL" || [$term getNet] eq $net} {
        continue
      }
      set lane_pins {}
      set others 0
      foreach far [[$term getNet] getITerms] {
        if {[[[$far getInst] getMaster] getName] eq "scpa_lane"} {
          lappend lane_pins $far
        } elseif {[$far getInst] ne $inst} {
          incr others
        }
      }
      if {$lane_pins eq {}} {
        continue
      }
      # A port that also meets the top's own logic keeps its buffer, its lane pins behind it.
      # With those lane pins put back on the port's net, scan_en's net ran the strip's length
      # and reached 374 ps of slew at SS against 320 ps (top-final-23).
      if {$others > 0} {
        incr kept
      } else {
        lappend lane_buffers [$inst getName]
      }
    }
  }
}
set lane_buffers [lsort -unique $lane_buffers]

# Name the buffers one by one: given no instance, or none that it can match, remove_buffers
# strips every buffer. The count before and after proves that only the named ones went.
set before [count_buffers $block]
if {[llength $lane_buffers] > 0} {
  remove_buffers {*}$lane_buffers
}
set removed [expr {$before - [count_buffers $block]}]
if {$removed != [llength $lane_buffers]} {
  utl::error FLW 977 "Removed $removed buffers for [llength $lane_buffers] lane-pin port buffers."
}
utl::info FLW 943 "Port buffers removed at [llength $lane_buffers] lane pins, kept at $kept ports that meet the top's logic too; [expr {$before - $removed}] buffers stay."
