# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set site 0.054

# Find the lanes and SRAMs by master, indexed by their generate slot
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "scpa_lane" && [regexp {lane_slot\\?\[(\d+)} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq "fakeram7_64x28" && [regexp {sram_slot\\?\[(\d+)} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $lanes] != 8 || [dict size $srams] != 8} {
  utl::error FLW 950 "Found [dict size $lanes] lanes and [dict size $srams] SRAMs, expected 8 of each."
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 951 [format "%s at %.3f %.3f %s." [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orientation]
}

# Place lane k LANE_RISE above the south edge with its west edge LANE_OFFSET east of k x L / 8.
# The strip below the lanes holds the stubs from the cell-word and seg_clk ports at the die edge.
set lane_pitch [expr {$die_width / 8}]
dict for {index inst} $lanes {
  place_fixed $inst [expr {$index * $lane_pitch + $::env(LANE_OFFSET)}] $::env(LANE_RISE) R0
}

# Build each SRAM pair as west macro (mirrored, pins east), island, east macro (pins west).
# Sample 0 owns SRAMs 0 to 3 west of the centre and sample 1 owns 4 to 7 east of it, inner pair first.
set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set island [expr {ceil($::env(SRAM_ISLAND) / $site) * $site}]
set pair_width [expr {2 * $sram_width + $island}]
set centre [expr {round($die_width / 2 / $site) * $site}]
set half_gap [expr {round($::env(SRAM_CENTRE_GAP) / 2 / $site) * $site}]
set pair_gap [expr {round($::env(SRAM_PAIR_GAP) / $site) * $site}]
# Keep the SRAM's M4 pins on track, within one track of the north core edge
set top [expr {floor(($core_top - $sram_height) / 0.048) * 0.048}]
foreach {pair first side} {0 0 west 1 2 west 0 4 east 1 6 east} {
  set offset [expr {$half_gap + $pair * ($pair_width + $pair_gap)}]
  set west [expr {$side eq "west" ? $centre - $offset - $pair_width : $centre + $offset}]
  set west [expr {floor($west / $site) * $site}]
  set east [expr {ceil(($west + $sram_width + $island) / $site) * $site}]
  place_fixed [dict get $srams $first] $west $top MY
  place_fixed [dict get $srams [expr {$first + 1}]] $east $top R0
}

# Keep cells out of the band under each SRAM, so that the room there carries only the wires that
# must pass the macro. Cells placed under a pair left most of the nets that crossed it local ones,
# 182 of the 422 under an outer pair within 30 um. The rows there are cut, rather than blocked, so
# that no tap cell lands in them.
set band_bottom 0
dict for {index inst} $lanes {
  set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set sram_bottom [[[dict get $srams 0] getBBox] yMin]
set corridors {}
dict for {index inst} $srams {
  lappend corridors [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set corridors [lsort -integer -index 0 $corridors]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $sram_bottom} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set start [$box xMin]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set segment 0
  foreach corridor [concat $corridors [list [list $end $end]]] {
    lassign $corridor left right
    set sites [expr {($left - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$segment $site $start $y $orient HORIZONTAL $sites $width
      incr segment
    }
    set start [expr {max($start, int(ceil(double($right) / $width)) * $width)}]
  }
  incr cut
}
utl::info FLW 952 "Cut $cut rows under [dict size $srams] SRAMs."
