# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set lane [[ord::get_db] findMaster scpa_lane]
set pitch [expr {double([$lane getWidth]) / $dbu + $::env(TOP_CHANNEL)}]

# Copy each south pin of the lane to the die edge under lane k, shape for shape
foreach mterm [$lane getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(cell_word|seg_clk)(\[\d+\])?$} $name -> base bit]} {
    continue
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set width [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]
  set height [expr {double([$shape yMax] - [$shape yMin]) / $dbu}]
  set x [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
  set y [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
  for {set k 0} {$k < 8} {incr k} {
    set port [expr {$base eq "seg_clk" ? "seg_clk\[$k\]" : "cell_word_$k$bit"}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$k * $pitch + $::env(LANE_OFFSET) + $x}] $y] \
      -pin_size [list $width $height]
  }
}

# Centre the sample, ring, clock and scan pins on the north edge, on M5 tracks
set north {}
for {set bit 0} {$bit < 36} {incr bit} { lappend north "scan_in\[$bit\]" }
lappend north scan_en scan_clk test_mode ring_clk ring_rst_n ring_in_valid
for {set bit 0} {$bit < 8} {incr bit} { lappend north "ring_in_data\[$bit\]" }
lappend north seg_rst_n core_rst_n s_axis_tvalid
for {set bit 0} {$bit < 24} {incr bit} { lappend north "s_axis_tdata\[$bit\]" }
lappend north core_clk
for {set bit 24} {$bit < 48} {incr bit} { lappend north "s_axis_tdata\[$bit\]" }
lappend north ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} { lappend north "ring_out_data\[$bit\]" }
for {set bit 0} {$bit < 36} {incr bit} { lappend north "scan_out\[$bit\]" }
set north_pitch 0.240
set length 0.192
set x [expr {$die_width / 2 - ([llength $north] - 1) * $north_pitch / 2}]
foreach name $north {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_height - $length / 2}]] \
    -pin_size [list 0.024 $length]
  set x [expr {$x + $north_pitch}]
}
