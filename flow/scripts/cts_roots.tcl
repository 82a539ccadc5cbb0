# Clock root gates

# Swap the gates of each clock mux, which synthesis maps to weak cells, for the x2 variant of
# the clock tree's threshold voltage. An x1 gate driving the root buffer added 40 ps to every
# register of the lane.
set block [ord::get_db_block]
set threshold [expr {[info exists ::env(CLOCK_VT)] ? $::env(CLOCK_VT) : "L"}]
foreach port {core_clk seg_clk* ring_clk scan_clk} {
  foreach bterm [$block getBTerms] {
    if {![string match $port [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(AO|AND|OA|OR|NAND|NOR)[0-9]+x[0-9p]+_ASAP7_75t_} $master]} {
        continue
      }
      regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master x2_ASAP7_75t_$threshold stronger
      set replacement [[ord::get_db] findMaster $stronger]
      if {$replacement ne "NULL" && $stronger ne $master} {
        $inst swapMaster $replacement
        utl::info FLW 963 "Clock root gate [$inst getName] $master to $stronger."
      }
    }
  }
}
