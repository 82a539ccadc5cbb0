# Lane pins

# ORFS sources this file inside a procedure, so the helpers below share these as globals
global die_width die_height pin_length tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.192

# Track origin and pitch of each pin layer
set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
proc on_track {layer position} {
  lassign [dict get $::tracks $layer] offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {name layer edge position} {
  set width [expr {$layer in {M3} ? 0.018 : ($layer in {M6} ? 0.032 : 0.024)}]
  set position [on_track $layer $position]
  set half [expr {$::pin_length / 2}]
  switch $edge {
    south { place_pin -pin_name $name -layer $layer -location [list $position $half] \
              -pin_size [list $width $::pin_length] }
    north { place_pin -pin_name $name -layer $layer \
              -location [list $position [expr {$::die_height - $half}]] \
              -pin_size [list $width $::pin_length] }
    west  { place_pin -pin_name $name -layer $layer -location [list $half $position] \
              -pin_size [list $::pin_length $width] }
    east  { place_pin -pin_name $name -layer $layer \
              -location [list [expr {$::die_width - $half}] $position] \
              -pin_size [list $::pin_length $width] }
  }
}

# Place the cell word in bit order, west to east, one group of six bits over each array cell.
# Bits alternate between M3 and M5 at 48 nm, so the six wires of a cell stay adjacent.
set cell_pitch [expr {$die_width / 128}]
for {set cell 0} {$cell < 128} {incr cell} {
  set centre [expr {($cell + 0.5) * $cell_pitch}]
  for {set bit 0} {$bit < 6} {incr bit} {
    set layer [expr {$bit % 2 ? "M5" : "M3"}]
    set x [expr {$centre + ($bit - 2.5) * 0.048}]
    place_edge_pin "cell_word\[[expr {6 * $cell + $bit}]\]" $layer south $x
  }
}

# Put seg_clk between cells 63 and 64
place_edge_pin seg_clk M5 south [expr {$die_width / 2}]

# Spread the north pins around the centre, the lane bus in the middle
set north {}
foreach bit {0 1 2 3} { lappend north "scan_in\[$bit\]" }
lappend north scan_en scan_clk test_mode ring_clk ring_rst_n seg_rst_n core_rst_n
for {set bit 0} {$bit < 16} {incr bit} { lappend north "lane_data\[$bit\]" }
lappend north lane_valid core_clk
for {set bit 16} {$bit < 32} {incr bit} { lappend north "lane_data\[$bit\]" }
foreach bit {0 1 2 3} { lappend north "scan_out\[$bit\]" }
set north_pitch 0.480
set x [expr {$die_width / 2 - ([llength $north] - 1) * $north_pitch / 2}]
foreach name $north {
  place_edge_pin $name M5 north $x
  set x [expr {$x + $north_pitch}]
}

# Match ring_in on the west edge with ring_out on the east edge, at the same heights on M6
set ring_pitch 0.256
set y [expr {$die_height - 2.0}]
foreach suffix {valid data[0] data[1] data[2] data[3] data[4] data[5] data[6] data[7]} {
  place_edge_pin "ring_in_$suffix" M6 west $y
  place_edge_pin "ring_out_$suffix" M6 east $y
  set y [expr {$y - $ring_pitch}]
}
