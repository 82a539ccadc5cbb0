# Top port buffers

# Buffer every port, then take the buffer off each port that meets a lane pin. The lane's own
# port buffer serves there, and a top buffer would sit in the band, so the cell word would
# climb the lane to reach it and come back down.
buffer_ports
set lane_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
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
      foreach far [[$term getNet] getITerms] {
        if {[[[$far getInst] getMaster] getName] eq "scpa_lane"} {
          lappend lane_buffers [$inst getName]
          break
        }
      }
    }
  }
}

# Name the buffers one by one, because remove_buffers with no argument removes every buffer
if {[llength $lane_buffers] > 0} {
  remove_buffers [get_cells $lane_buffers]
}
utl::info FLW 960 "Port buffers removed at [llength $lane_buffers] lane pins."
