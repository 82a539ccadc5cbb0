# Clock roots and macro clock pins

source $::env(FLOW_SCRIPTS)/cts_roots.tcl

# Estimate clock wires on M5, where the trunks along the strip route, in place of the
# platform's 51 ohm/um, which made the tree builder pad every branch for the longest
set_wire_rc -clock -layer M5

# Take the SRAM and lane clock pins off their root nets, so that the tree builder balances the
# top's registers alone. The trunks of POST_CTS_TCL clock them afterwards. Each seg_clk pin goes
# back on its port unbuffered, since the 450 ps cell-word budget counts from that port. Left on
# the port's net, the lanes' scan_clk pins drew a tree across the strip that reached the scan
# gate beside the port at 122 ps (top-final-19).
set block [ord::get_db_block]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    scpa_lane { set pins {core_clk ring_clk seg_clk scan_clk} }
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

# Find the register behind a lane ring input, through buffers and inverters
proc ring_source {iterm} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Hold the clock pins of the registers that feed lane 0's ring inputs too. They sit beside
# lane 0, and the tree builder cloned the ring_clk mux for them, which ran the port's net
# 110 um west and put 180 ps ahead of the mux. POST_CTS_TCL hangs them on the ring trunk.
set ::held_ring_sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scpa_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match ring_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [ring_source $iterm]
    if {$register eq ""} {
      continue
    }
    set clock_pin [$register findITerm CLK]
    lappend ::held_ring_sources [list "[$register getName]/CLK" [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 965 "Held [llength $::held_ring_sources] ring source register clock pins off the tree."

