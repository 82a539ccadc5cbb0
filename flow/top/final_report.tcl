# Top final report hook

# Take the wires of the zero-length joins off again before extraction, which stops on a
# port pin inside a lane pin (ODB-0420). The pins overlap, so the layout stays connected.
set block [ord::get_db_block]
set joins 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  if {![[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    continue
  }
  set box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set pin [[lindex [$net getITerms] 0] getBBox]
  if {[$box xMin] < [$pin xMin] || [$box xMax] > [$pin xMax] ||
      [$box yMin] < [$pin yMin] || [$box yMax] > [$pin yMax]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr joins
}
utl::info FLW 968 "Took the wires off $joins zero-length joins."

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero, so
# that the static IR step can solve the top's mesh (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
