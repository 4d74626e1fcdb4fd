set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# y in dbu near the target that puts the macro's horizontal pins on the top's tracks
# Mirroring moves the M4 grid by 24 nm and the M6 grid by 32 nm, which no position makes up
# for both, so a mirrored copy keeps its M4 pins on the tracks and may leave its M6 pins off.
proc track_aligned_y {inst orient target direction} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M4 M6} && ![dict exists $layers $layer]} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orient ne "R0"} {
            set pin_y [expr {[$master getHeight] - $pin_y}]
          }
          set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY]
          dict set layers $layer [list $pin_y [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
        }
      }
    }
  }
  lassign [dict get $layers M4] pin_y origin step
  set base [expr {$origin - $pin_y}]
  set steps [expr {($target * [$block getDbUnitsPerMicron] - $base) / double($step)}]
  set steps [expr {int($direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps)))}]
  set sign [expr {$direction eq "down" ? -1 : 1}]
  for {set candidate 0} {$candidate < 8} {incr candidate} {
    set y [expr {$base + ($steps + $sign * $candidate) * $step}]
    set aligned 1
    dict for {layer grid} $layers {
      lassign $grid layer_pin layer_origin layer_step
      if {($y + $layer_pin - $layer_origin) % $layer_step} {
        set aligned 0
      }
    }
    if {$aligned} {
      return $y
    }
  }
  return [expr {$base + $steps * $step}]
}

# partition column behind the west strip
# Each partition moves toward the middle row onto the tracks, which keeps the middle channel within 12 um.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ohp_port" || ![regexp {^u_port(\d)$} [$inst getName] -> port]} {
    continue
  }
  set orient [lindex $::env(PORT_ORIENTATIONS) $port]
  set y [track_aligned_y $inst $orient [lindex $::env(PORT_ROWS) $port] [expr {$port < 2 ? "up" : "down"}]]
  place_macro -macro_name [$inst getName] -location [list $::env(PORT_X) [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set partitions $port $inst
}
if {[dict size $partitions] != 4} {
  error "expected four partitions, found [dict size $partitions]"
}

# SRAM rows, instance 4P + L in column L beside partition P
# Both orientations keep the pin edge on the west, toward the partition.
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![regexp {g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> buffer]} {
    continue
  }
  set port [expr {$buffer / 4}]
  set orient [lindex $::env(PORT_ORIENTATIONS) $port]
  set y [track_aligned_y $inst $orient [lindex $::env(SRAM_ROWS) $port] nearest]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $::env(SRAM_COLUMNS) [expr {$buffer % 4}]] [expr {$y / double($dbu)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr srams
}
if {$srams != 16} {
  error "expected 16 SRAMs, found $srams"
}

# keep-out without cells, rows or routing below M5
lassign $::env(KEEPOUT_AREA) keepout_llx keepout_lly keepout_urx keepout_ury
create_blockage -region $::env(KEEPOUT_AREA)
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $::env(KEEPOUT_AREA) -layer $layer
}
set keepout_box [odb::Rect [expr {round($keepout_llx * $dbu)}] [expr {round($keepout_lly * $dbu)}] \
  [expr {round($keepout_urx * $dbu)}] [expr {round($keepout_ury * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![$box overlaps $keepout_box]} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_count [expr {([$keepout_box xMin] - $row_x) / $pitch}]
  set east_x [expr {$row_x + (([$keepout_box xMax] - $row_x + $pitch - 1) / $pitch) * $pitch}]
  set east_count [expr {($row_end - $east_x) / $pitch}]
  foreach {piece x count} [list west $row_x $west_count east $east_x $east_count] {
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $row_y $orient HORIZONTAL $count $pitch
    }
  }
}

# west strip regions, one beside each partition
set strip_llx [[$block getCoreArea] xMin]
set strip_urx [expr {round($::env(PORT_X) * $dbu)}]
dict for {port inst} $partitions {
  set band [$inst getBBox]
  set region [odb::dbRegion_create $block west_strip_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $strip_llx [$band yMin] $strip_urx [$band yMax]
  set group [odb::dbGroup_create $region west_strip_$port]
  set pattern "^(lane_data_p${port}_|u_port${port}_clock_mux|u_rxp${port}_test_mux|u_rxl${port}_\\d_test_mux)"
  set members 0
  foreach cell [$block getInsts] {
    if {[regexp $pattern [$cell getName]]} {
      $group addInst $cell
      incr members
    }
  }

  # the inverter or buffer behind each lane register joins it, since it only turns the
  # register's output toward the partition pin beside it
  foreach cell [$group getInsts] {
    if {![string match lane_data_p* [$cell getName]]} {
      continue
    }
    set output [[$cell findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach term [$output getITerms] {
      set load [$term getInst]
      if {[$term isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
        $group addInst $load
        incr members
      }
    }
  }
  puts "west strip $port: $members cells"
}

# register block beside the middle of the column
# It reads and writes all four partitions over reg_*, whose pins stand on the column's east
# edge, so its wires to P0 and P3 are of equal length here. Left to itself, the placer put it
# beside P3 and the ring controller, 200 um from P0's pins.
set column_east [expr {round(($::env(PORT_X) + $::env(PORT_WIDTH)) * $dbu)}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set half_height [expr {round(20 * $dbu)}]
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_east [expr {$middle - $half_height}] [expr {$column_east + round(40 * $dbu)}] [expr {$middle + $half_height}]
set group [odb::dbGroup_create $region register_block]
set members 0
foreach cell [$block getInsts] {
  if {[string match u_regs.* [$cell getName]]} {
    $group addInst $cell
    incr members
  }
}
puts "register block: $members cells"
