# Clock root muxes

# Rebuild each clock mux as one AO22 of the clock tree's threshold voltage. Synthesis maps the
# muxes of a level to one AND2 of scan_clk and test_mode, shared by every root, and an AO21 at
# each root. The tree builder then gave the shared gate's output a tree of its own, and with the
# gate it put scan_clk 50 to 73 ps behind the functional clocks at every root.
set block [ord::get_db_block]
set threshold [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : "L"}]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_$threshold]
set scan_net [[$block findBTerm scan_clk] getNet]
set test_port_net [[$block findBTerm test_mode] getNet]
set ::held_scan_mux_pins {}

# Follow a net back through buffers and inverters to a port's net, counting the inversions
proc inversions_to {net target} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[$net getId] == [$target getId]} {
      return $inversions
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}

foreach bterm [$block getBTerms] {
  if {![regexp {^(core_clk|ring_clk|seg_clk.*)$} [$bterm getName]]} {
    continue
  }
  set clock_net [$bterm getNet]
  foreach iterm [$clock_net getITerms] {
    set mux [$iterm getInst]
    if {![string match AO21* [[$mux getMaster] getName]]} {
      continue
    }

    # Read the select: the gate of scan_clk and test_mode on B, the inverted test_mode beside
    # the functional clock
    set gate_net [[$mux findITerm B] getNet]
    set gate [[$gate_net getFirstOutput] getInst]
    set test_net NULL
    set scan_inputs 0
    foreach input {A B} {
      set net [[$gate findITerm $input] getNet]
      if {$net eq "NULL"} {
        continue
      } elseif {[$net getId] == [$scan_net getId]} {
        incr scan_inputs
      } else {
        set test_net $net
      }
    }
    set inverted_net NULL
    foreach input {A1 A2} {
      set net [[$mux findITerm $input] getNet]
      if {[$net getId] != [$clock_net getId]} {
        set inverted_net $net
      }
    }
    if {![string match AND2* [[$gate getMaster] getName]] || $scan_inputs != 1 || $test_net eq "NULL" || $inverted_net eq "NULL" \
          || [inversions_to $test_net $test_port_net] != 0 || [inversions_to $inverted_net $test_port_net] != 1} {
      utl::error FLW 971 "Clock mux [$mux getName] on [$bterm getName] is not an AO21 behind a scan gate."
    }

    # Rebuild the mux in place under its own name. Its scan_clk input stays open while the tree
    # is built, because a net with two or three muxes on it would draw a tree of its own.
    # POST_CTS_TCL connects it.
    set name [$mux getName]
    set location [$mux getLocation]
    set output_net [[$mux findITerm Y] getNet]
    odb::dbInst_destroy $mux
    set mux [odb::dbInst_create $block $mux_master $name]
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    [$mux findITerm A2] connect $test_net
    [$mux findITerm B1] connect $clock_net
    [$mux findITerm B2] connect $inverted_net
    [$mux findITerm Y] connect $output_net
    lappend ::held_scan_mux_pins $name/A1

    # Remove the scan gate once its last mux is rebuilt
    if {[llength [$gate_net getITerms]] == 1} {
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $gate_net
    }
    utl::info FLW 963 "Clock mux $name of [$bterm getName] rebuilt as [$mux_master getName]."
  }
}
if {$::held_scan_mux_pins eq {}} {
  utl::error FLW 972 "No clock mux found on the functional clock ports."
}
utl::info FLW 973 "Held [llength $::held_scan_mux_pins] clock mux scan_clk inputs off the tree."

# Swap the clock gates for CLOCK_GATE_CELL, on the roots of CLOCK_GATE_CLOCKS where that is set.
# The x1 RVT gate of the RTL wrapper took 42 to 58 ps at SS and needed two or three buffer levels
# below it, which set the top's depth.
if {[info exists ::env(CLOCK_GATE_CELL)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  set gate_roots {}
  if {[info exists ::env(CLOCK_GATE_CLOCKS)]} {
    foreach clock $::env(CLOCK_GATE_CLOCKS) {
      foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        lappend gate_roots [[[[$iterm getInst] findITerm Y] getNet] getId]
      }
    }
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
      continue
    }
    if {$gate_roots ne {} && [[[$inst findITerm CLK] getNet] getId] ni $gate_roots} {
      continue
    }
    $inst swapMaster $gate_master
    incr swapped
  }
  utl::info FLW 964 "Swapped $swapped clock gates to $::env(CLOCK_GATE_CELL)."
}
