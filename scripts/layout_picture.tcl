# Layout picture of a placed or routed database
# Sourced through gui::show by scripts/layout_picture.sh

# Show macros, lanes and the density of placed cells
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
if {[info exists ::env(ROUTED)]} {
  # Show the routed signal and clock wires instead of the density
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight the instances whose names match a pattern of HIGHLIGHT
if {[info exists ::env(HIGHLIGHT)]} {
  foreach pattern $::env(HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}

# Highlight the nets whose names match a pattern of HIGHLIGHT_NETS
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  foreach pattern $::env(HIGHLIGHT_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}

# Scale to about PIXELS across the die, or across AREA (x0 y0 x1 y1 in um), 1,600 unless given
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1600}]
if {[info exists ::env(AREA)]} {
  lassign $::env(AREA) x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / double($pixels)}] $::env(PNG)
} else {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / double($pixels)}] $::env(PNG)
}
