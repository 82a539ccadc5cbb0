# Clock roots and macro clock pins

source $::env(FLOW_SCRIPTS)/cts_roots.tcl

# Take the SRAM and lane clock pins off their root nets, so that the tree builder balances the
# top's registers alone. The trunks of POST_CTS_TCL clock them afterwards.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach pattern {lane_slot*/core_clk lane_slot*/ring_clk lookup.sram_slot*/clk} {
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    lappend ::held_clock_pins [list $name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "Held [llength $::held_clock_pins] macro clock pins off the tree."
