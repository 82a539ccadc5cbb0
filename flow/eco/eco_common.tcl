# Start record of the ECO layouts

# List the pins of a net as instance/pin names
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

# Give a cell's master, location, orientation and placement status
proc cell_record {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Record every cell of the block by name
proc record_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_record $inst]
  }
  return $cells
}

# Record the pins of every signal net by name
proc record_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return $connections
}

# Find the signal nets whose pins differ from the recorded ones
proc changed_nets {block connections} {
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}
