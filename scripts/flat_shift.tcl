# Lane shift-mode exceptions under the top's names

# The top's constraints time each lane by its view, so they leave out the lane's own shift-mode
# exceptions. Repeat them here for every lane copy: each lane loads SI into its synchronizers'
# first stages while it shifts, so the Gray pointer's path into their D pins has no hold check.
set first_stages [get_pins {lane_slot*/read_side.g_write_gray_sync*.sync.stage1*/D lane_slot*/read_side.g_write_gray_fall_sync*.sync.stage1*/D}]
if {[llength $first_stages] != 64} {
  error "flat shift exceptions: [llength $first_stages] first-stage data pins found, expected 64"
}
set_false_path -hold -to $first_stages
