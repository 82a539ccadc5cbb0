# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group cells by role, west to east, with the tie cell near the middle
set roles {
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set masters {}
set group_width 0
set group_area 0.0
foreach {role name} $roles {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 955 "Spare master $name is not in the libraries."
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Span the grid over the bounding box of the rows
if {![info exists ::env(SPARE_GRID)]} {
  utl::error FLW 959 "SPARE_GRID (columns rows) is not set."
}
lassign $::env(SPARE_GRID) columns grid_rows
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
lassign [list inf inf -inf -inf] xlo ylo xhi yhi
foreach row $rows {
  set box [$row getBBox]
  set xlo [expr {min($xlo, [$box xMin])}]
  set ylo [expr {min($ylo, [$box yMin])}]
  set xhi [expr {max($xhi, [$box xMax])}]
  set yhi [expr {max($yhi, [$box yMax])}]
}

# Collect what is already placed, taps and macros, as x spans on each row height
set row_ys [lsort -integer -unique [lmap row $rows { [$row getBBox] yMin }]]
set taken {}
foreach y $row_ys {
  dict set taken $y {}
}
set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach box $boxes {
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the site-aligned start nearest to a point, on any row with a free span.
# The hook is sourced inside a proc, so the search takes its state as arguments.
proc nearest_span {rows taken target_x target_y width} {
  set best {}
  set best_cost inf
  foreach row $rows {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [[$row getSite] getWidth]
    set y [$box yMin]
    set row_cost [expr {abs(($y + [$box yMax]) / 2.0 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set spans [lsort -integer -index 0 [dict get $taken $y]]
    set start $origin
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      set low [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double(min($left, [$box xMax]) - $width - $origin) / $site)) * $site}]
      if {$low <= $high} {
        set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / $site) * $site}]
        set x [expr {max($low, min($high, $x))}]
        set cost [expr {$row_cost + abs($x + $width / 2.0 - $target_x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $x]
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  return $best
}

# Find or make the supply net that the power grid connects later
proc supply_net {block name type} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}

set cells 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set group r${grid_row}c$column
    set target_x [expr {$xlo + ($column + 0.5) * ($xhi - $xlo) / $columns}]
    set target_y [expr {$ylo + ($grid_row + 0.5) * ($yhi - $ylo) / $grid_rows}]
    set found [nearest_span $rows $taken $target_x $target_y $group_width]
    if {$found eq {}} {
      utl::error FLW 956 "No free row span for spare group $group."
    }
    lassign $found row x
    set y [[$row getBBox] yMin]
    dict lappend taken $y [list $x [expr {$x + $group_width}]]

    # Place the group's cells side by side in the row's orientation
    set insts {}
    dict for {role master} $masters {
      set inst [odb::dbInst_create $block $master spare_${group}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set insts $role $inst
      incr x [$master getWidth]
      incr cells
    }

    # Tie every signal input of the group low, the flop's clock included
    set low [odb::dbNet_create $block spare_${group}_low]
    [[dict get $insts tie] findITerm L] connect $low
    set loads 0
    dict for {role inst} $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
          incr loads
        }
      }
    }

    # Join the supplies here, because global_connect skips do-not-touch cells
    dict for {role inst} $insts {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          $iterm connect [supply_net $block $pin [$iterm getSigType]]
        }
      }
    }

    # Mark the group do-not-touch only once it is wired, because odb refuses to connect such cells
    dict for {role inst} $insts {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    set west [[[dict get $insts inv0] getBBox] xMin]
    set offset [expr {abs($west + $group_width / 2.0 - $target_x) + abs($y + $row_height / 2.0 - $target_y)}]
    utl::info FLW 957 [format "Spare group %s at %.3f %.3f um, %.2f um from its grid point, %d inputs tied low." \
      $group [expr {double($west) / $dbu}] [expr {double($y) / $dbu}] [expr {$offset / $dbu}] $loads]
  }
}

utl::info FLW 958 [format "Spare cells: %d groups of %d cells on a %d x %d grid, %d cells, %.1f um2." \
  [expr {$columns * $grid_rows}] [dict size $masters] $columns $grid_rows $cells \
  [expr {$columns * $grid_rows * $group_area}]]
