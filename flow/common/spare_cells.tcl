set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the stitcher takes every scan flop it finds, so the spare flops must come after it
if {[$block findInst scan_in_buffer_0] eq "NULL"} {
  error "spare cells: the scan chains are not stitched yet"
}
if {[$block findInst spare_0_tie] ne "NULL"} {
  error "spare cells: the block already holds spare cells"
}

# one cell of each kind in a group, tied low by the group's own tie cell
set kinds {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_pin L
set group_width [$tie_master getWidth]
set masters [dict create]
dict for {kind name} $kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}

# group count from the placed logic cells, kept on the block for the checks
set logic_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set groups [expr {max(1, round($::env(SPARE_SHARE) * $logic_cells / [dict size $kinds]))}]
odb::dbIntProperty_create $block spare_logic_cells $logic_cells

# areas that take no cells
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [[$inst getBBox] getBox]
  }
}
foreach shape [concat [$block getBlockages] [$block getObstructions]] {
  lappend blocked [[$shape getBBox] getBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [$box getBox]
  }
}

# square tiles that each hold one group's share of the row area when full
set core [$block getCoreArea]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set share_area [expr {$row_area / $groups}]
set tile [expr {int(sqrt($share_area))}]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set lines [expr {([$core dy] + $tile - 1) / $tile}]

# row area of each tile and its centroid
set tile_rows [dict create]
set tiles [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $tile}]
  dict lappend tile_rows $line $row
  set first [expr {([$box xMin] - [$core xMin]) / $tile}]
  set last [expr {([$box xMax] - 1 - [$core xMin]) / $tile}]
  for {set column $first} {$column <= $last} {incr column} {
    set low [expr {max([$box xMin], [$core xMin] + $column * $tile)}]
    set high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $tile)}]
    set area [expr {double($high - $low) * [$box dy]}]
    set key "$line $column"
    if {![dict exists $tiles $key]} {
      dict set tiles $key {0 0 0}
    }
    lassign [dict get $tiles $key] sum sum_x sum_y
    dict set tiles $key [list [expr {$sum + $area}] [expr {$sum_x + $area * ($low + $high) / 2}] \
      [expr {$sum_y + $area * [$box yCenter]}]]
  }
}

# Tiles are visited in serpentine order and a group falls due each time the row area passed
# reaches another share, so that the groups follow the rows into channels and strips. A group
# goes to the free row spot nearest its tile's centroid, and one that finds none moves on.
set places {}
set passed 0
for {set line 0} {$line < $lines} {incr line} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$line % 2 ? $columns - 1 - $step : $step}]
    set key "$line $column"
    if {![dict exists $tiles $key]} {
      continue
    }
    lassign [dict get $tiles $key] area sum_x sum_y
    set centre_x [expr {$sum_x / $area}]
    set centre_y [expr {$sum_y / $area}]
    set passed [expr {$passed + $area}]
    while {[llength $places] < $groups && $passed >= ([llength $places] + 0.5) * $share_area} {
      set best {}
      foreach row [dict get $tile_rows $line] {
        set box [$row getBBox]
        if {[$box dx] < $group_width} {
          continue
        }
        set site [$row getSpacing]
        set x [expr {max([$box xMin], min([$box xMax] - $group_width, round($centre_x - $group_width / 2)))}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        set middle [expr {$x + $group_width / 2}]
        if {$middle < [$core xMin] + $column * $tile || $middle >= [$core xMin] + ($column + 1) * $tile} {
          continue
        }
        set span [odb::Rect $x [$box yMin] [expr {$x + $group_width}] [$box yMax]]
        set free 1
        foreach shape $blocked {
          if {[$span overlaps $shape]} {
            set free 0
            break
          }
        }
        set distance [expr {abs($middle - $centre_x) + abs([$box yCenter] - $centre_y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $x $row $span]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best distance x row span
      lappend places [list $x $row]
      lappend blocked $span
    }
  }
}
if {[llength $places] < $groups} {
  error "spare cells: room for [llength $places] of $groups groups"
}

# cells side by side from the spot, legalized with the rest
set group 0
foreach place $places {
  lassign $place x row
  set y [[$row getBBox] yMin]
  set net [odb::dbNet_create $block spare_${group}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  [$tie findITerm $tie_pin] connect $net
  set cells [list $tie]
  dict for {kind master} $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # The gates, the tie and its net are dont_touch, because repair otherwise splits the tie net
  # and gives pins ties of their own. The flop is left free, because the tree builder cannot
  # reconnect the clock pin of a dont_touch register (ODB-0370).
  foreach inst [lrange $cells 0 end-1] {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  incr group
}
global_connect

puts [format "spare cells: %d groups of %d cells and a tie for %d logic cells, one group in %.0f um2 of rows" \
  $groups [dict size $kinds] $logic_cells [expr {$share_area / $dbu / $dbu}]]
