read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {name passed figure limit} {
  global failures
  puts [format "%-4s %-34s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# signal pins of an instance whose centres miss the tracks of their layer
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set shape [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$inst getTransform] apply $shape
        set centre [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
        if {($centre - [lindex $tracks 0]) % $step} {
          incr count
        }
      }
    }
  }
  return $count
}

# partition column behind the west strip, P0 and P1 upright, P2 and P3 mirrored
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ohp_port"} {
    regexp {^u_port(\d)$} [$inst getName] -> port
    dict set partitions $port $inst
  }
}
judge "partitions" [expr {[dict size $partitions] == 4}] [dict size $partitions] 4
set master [[dict get $partitions 0] getMaster]
set size [format "%.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]]]
judge "partition size" [expr {$size eq [format "%.3f x %.3f" $::env(PORT_WIDTH) $::env(PORT_HEIGHT)]}] $size \
  "$::env(PORT_WIDTH) x $::env(PORT_HEIGHT) from the outline arithmetic"
set previous_top {}
set channels {}
for {set port 0} {$port < 4} {incr port} {
  set inst [dict get $partitions $port]
  set box [$inst getBBox]
  set expected [expr {$port < 2 ? "R0" : "MX"}]
  judge "u_port$port orientation" [expr {[$inst getOrient] eq $expected}] [$inst getOrient] $expected
  judge "u_port$port west strip" [expr {abs([um [$box xMin]] - $::env(PORT_X)) < 0.001}] \
    [format "%.3f um" [um [$box xMin]]] "$::env(PORT_X) um"
  if {$previous_top ne ""} {
    set channel [um [expr {[$box yMin] - $previous_top}]]
    lappend channels $channel
    judge "channel P[expr {$port - 1}] to P$port" [expr {$channel > 0 && $channel <= 12}] [format "%.3f um" $channel] "0 to 12 um"
  }
  set previous_top [$box yMax]
}

# partition pins on the top's tracks
set off_track {}
dict for {port inst} $partitions {
  lappend off_track [off_track_pins $inst]
}
judge "partition pins on the tracks" [expr {[tcl::mathop::+ {*}$off_track] == 0}] "off track [join $off_track " "]" "none"

# keep-out inside the notches of P1 and P2 and the channel between them
lassign $::env(KEEPOUT_AREA) keepout_llx keepout_lly keepout_urx keepout_ury
lassign $::env(PORT_NOTCH_AREA) notch_llx notch_lly notch_urx notch_ury
set lower [[dict get $partitions 1] getBBox]
set upper [[dict get $partitions 2] getBBox]
set opening_llx [expr {[um [$lower xMin]] + $notch_llx}]
set opening_urx [expr {[um [$lower xMin]] + $notch_urx}]
set opening_lly [expr {[um [$lower yMin]] + $notch_lly}]
set opening_ury [expr {[um [$upper yMax]] - $notch_lly}]
judge "keep-out within the notches" \
  [expr {$keepout_llx >= $opening_llx && $keepout_urx <= $opening_urx && $keepout_lly >= $opening_lly && $keepout_ury <= $opening_ury}] \
  [format "margins %.2f %.2f %.2f %.2f um" [expr {$keepout_llx - $opening_llx}] [expr {$keepout_lly - $opening_lly}] \
    [expr {$opening_urx - $keepout_urx}] [expr {$opening_ury - $keepout_ury}]] "0 or more"

# SRAM rows beside their partitions, pin edge west, pins on the tracks
set sram_count 0
set misplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  incr sram_count
  regexp {g_buffer\\?\[(\d+)\\?\]} [$inst getName] -> buffer
  set box [$inst getBBox]
  set band [[dict get $partitions [expr {$buffer / 4}]] getBBox]
  if {[$box xMin] < [$band xMax] || [$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
    lappend misplaced "$buffer beside"
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL" && [[$term getBBox] xMin] != [$box xMin]} {
      lappend misplaced "$buffer pin edge"
      break
    }
  }
  if {[off_track_pins $inst]} {
    lappend misplaced "$buffer off track"
  }
}
judge "SRAMs" [expr {$sram_count == 16}] $sram_count 16
judge "SRAM rows, pin edges, tracks" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ,] : "as planned"}] "beside the own partition, pins west"

# lane input registers in the west strip beside their partition
set outside 0
set lane_registers 0
foreach inst [$block getInsts] {
  if {![regexp {^lane_data_p(\d)_} [$inst getName] -> port]} {
    continue
  }
  incr lane_registers
  set box [$inst getBBox]
  set band [[dict get $partitions $port] getBBox]
  if {[$box xMax] > [$band xMin] || [$box yMin] < [$band yMin] || [$box yMax] > [$band yMax]} {
    incr outside
  }
}
judge "lane registers in the west strip" [expr {$lane_registers == 1056 && $outside == 0}] \
  "$outside of $lane_registers outside" "1056, none outside"

# core clock at the middle of the east edge
set die [$block getDieArea]
set clock_pin [[$block findBTerm core_clk] getBBox]
set offset [expr {[um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2 - [$die yMin]}]] - [um [$die dy]] / 2}]
judge "core_clk at the east middle" [expr {abs($offset) < 2}] [format "%+.2f um" $offset] "within 2 um"

# partition chains on their own scan_in and scan_out bits
# The walk follows buffers and inverters, and a chain bit reached through an odd count of
# inverters counts as open. Placement repair may put an inverter pair on a long scan net.
proc reaches {net target} {
  set inverted 0
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    if {[lsearch -exact [concat [$net getITerms] [$net getBTerms]] $target] >= 0} {
      return [expr {!$inverted}]
    }
    set next "NULL"
    set next_inverts 0
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[[$term getInst] getFirstOutput] getNet]
        set next_inverts [string match INV* $master]
      }
    }
    set inverted [expr {$inverted ^ $next_inverts}]
    set net $next
  }
  return 0
}
set open_bits {}
dict for {port inst} $partitions {
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {4 + 8 * $port + $chain}]
    set top_in [$block findBTerm "scan_in\[$bit\]"]
    set top_out [$block findBTerm "scan_out\[$bit\]"]
    if {![reaches [$top_in getNet] [$inst findITerm "scan_in\[$chain\]"]]} {
      lappend open_bits in$bit
    }
    if {![reaches [[$inst findITerm "scan_out\[$chain\]"] getNet] $top_out]} {
      lappend open_bits out$bit
    }
  }
}
judge "partition scan chains" [expr {![llength $open_bits]}] \
  [expr {[llength $open_bits] ? [join [lrange $open_bits 0 3] ,] : "32 joined"}] "scan_in and scan_out 4 to 35"

puts "channels [join [lmap channel $channels {format %.3f $channel}] " "] um"
if {$failures} {
  error "$failures floorplan checks failed"
}
