# Wires for zero-length joins

# Draw a wire inside the pin of each net that joins a top port to a lane pin of the same
# shape. The router leaves such nets without wire, and the flow then counts them unrouted.
set block [ord::get_db_block]
set joins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  if {![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    continue
  }
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  if {[$box getDX] < [$box getDY]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    $encoder addPoint $x [expr {[$box yMin] + $half}]
    $encoder addPoint $x [expr {[$box yMax] - $half}]
  } else {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder addPoint [expr {[$box xMin] + $half}] $y
    $encoder addPoint [expr {[$box xMax] - $half}] $y
  }
  $encoder end
  incr joins
}
utl::info FLW 967 "Drew wires for $joins zero-length joins."

# Keep the routed database for diagnosis when other nets are still open
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_2_route_open.odb
}
