# Clock trunk route guides

# Lay the guides of each clock trunk on M6 along its buffer row, with M5 drops to its pins.
# The global router gives nets that reach the lanes' and SRAMs' clock pins the signal layers,
# since Liberty has those pins as register clocks, and its overflow rounds move the upper trunk
# nets to M2 and M4 as well, where the band's M6 overflows after the first pattern route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set ::clock_grid_x [concat [$grid getGridX] [$die xMax]]
set ::clock_grid_y [concat [$grid getGridY] [$die yMax]]
set trunk_layer [$tech findLayer $::env(CLOCK_TRUNK_LAYER)]
set drop_layer [$tech findLayer $::env(CLOCK_DROP_LAYER)]

# Find the gcell index of a coordinate
proc gcell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Add a guide over a range of gcells
proc add_guide {net layer via_layer column_low row_low column_high row_high} {
  set box [odb::Rect]
  $box init [lindex $::clock_grid_x $column_low] [lindex $::clock_grid_y $row_low] \
    [lindex $::clock_grid_x [expr {$column_high + 1}]] [lindex $::clock_grid_y [expr {$row_high + 1}]]
  odb::dbGuide_create $net $layer $via_layer $box 0
}

set rewritten 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match trunk_*_net [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set driver_box [$driver getBBox]
  set trunk_row [gcell_index $::clock_grid_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
  set columns {}
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [gcell_index $::clock_grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [gcell_index $::clock_grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    set bottom 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set bottom [expr {min($bottom, [$layer getRoutingLevel])}]
        }
      }
    }
    lappend columns $column
    lappend pins [list $column $row $bottom]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }

  # Run the trunk three rows wide, so that the detailed router has tracks to choose
  set first_row [expr {$trunk_row - 1}]
  set last_row [expr {$trunk_row + 1}]
  add_guide $net $trunk_layer $trunk_layer \
    [tcl::mathfunc::min {*}$columns] $first_row [tcl::mathfunc::max {*}$columns] $last_row

  # Drop to each pin and stack down to its layer, a gcell either side for planar access
  foreach pin $pins {
    lassign $pin column row bottom
    add_guide $net $drop_layer $trunk_layer $column [expr {min($row, $first_row)}] \
      $column [expr {max($row, $last_row)}]
    for {set level $bottom} {$level < [$drop_layer getRoutingLevel]} {incr level} {
      set layer [$tech findRoutingLayer $level]
      add_guide $net $layer [$tech findRoutingLayer [expr {$level + 1}]] \
        [expr {$column - 1}] $row [expr {$column + 1}] $row
    }
  }
  incr rewritten
}
utl::info FLW 975 "Laid the guides of $rewritten clock trunk nets on $::env(CLOCK_TRUNK_LAYER) and $::env(CLOCK_DROP_LAYER)."
