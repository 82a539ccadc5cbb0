# Clock roots and macro clock pins

source $::env(FLOW_SCRIPTS)/cts_roots.tcl

# Estimate clock wires on M5, where the trunks along the strip route, in place of the
# platform's 51 ohm/um, which made the tree builder pad every branch for the longest
set_wire_rc -clock -layer M5

# Take the SRAM and lane clock pins off their root nets, so that the tree builder balances the
# top's registers alone. The trunks of POST_CTS_TCL clock them afterwards. Each seg_clk pin goes
# back on its port unbuffered, since the 450 ps cell-word budget counts from that port.
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    scpa_lane { set pins {core_clk ring_clk seg_clk} }
    fakeram7_64x28 { set pins {clk} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend ::held_clock_pins [list "[$inst getName]/$pin" [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "Held [llength $::held_clock_pins] macro clock pins off the tree."
