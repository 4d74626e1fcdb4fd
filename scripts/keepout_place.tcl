read_lef $::env(KEEPOUT_TECH_LEF)
read_lef $::env(KEEPOUT_BLOCK_LEF)
read_lef $::env(KEEPOUT_MONITOR_LEF)

# chip with the block and the monitor, unconnected
set netlist $::env(KEEPOUT_WORK)/keepout_chip.v
set stream [open $netlist w]
puts $stream "module keepout_chip;\n  ohp_top u_block ();\n  keepout_monitor u_monitor ();\nendmodule"
close $stream
read_verilog $netlist
link_design keepout_chip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set block_master [[$block findInst u_block] getMaster]
set die [odb::Rect 0 0 [expr {[$block_master getWidth] + $margin}] [expr {[$block_master getHeight] + $margin}]]
$block setDieArea $die
$block setCoreArea $die
place_macro -macro_name u_block -location {0 0} -orientation R0 -exact

# monitor in the keep-out, its lower left corner on the keep-out's
# The outlines overlap by construction, which place_macro refuses, so the monitor is placed
# through the database.
lassign $::env(KEEPOUT_AREA) keepout_llx keepout_lly keepout_urx keepout_ury
set keepout [odb::Rect [expr {round($keepout_llx * $dbu)}] [expr {round($keepout_lly * $dbu)}] \
  [expr {round($keepout_urx * $dbu)}] [expr {round($keepout_ury * $dbu)}]]
set monitor [$block findInst u_monitor]
$monitor setOrient R0
$monitor setLocation [$keepout xMin] [$keepout yMin]
$monitor setPlacementStatus FIRM
set monitor_box [[$monitor getBBox] getBox]
set within [expr {[$monitor_box xMin] >= [$keepout xMin] && [$monitor_box yMin] >= [$keepout yMin] &&
  [$monitor_box xMax] <= [$keepout xMax] && [$monitor_box yMax] <= [$keepout yMax]}]
puts [format "monitor at %.3f %.3f to %.3f %.3f um, %s the keep-out" [expr {[$monitor_box xMin] / double($dbu)}] \
  [expr {[$monitor_box yMin] / double($dbu)}] [expr {[$monitor_box xMax] / double($dbu)}] \
  [expr {[$monitor_box yMax] / double($dbu)}] [expr {$within ? "inside" : "outside"}]]

# shapes of an instance on each layer, obstructions and pins, in chip coordinates
proc layer_shapes {inst} {
  set shapes {}
  set transform [$inst getTransform]
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    dict lappend shapes [$layer getName] $rect
  }
  return $shapes
}

proc area_um2 {rect dbu} {
  expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}
}

# overlap judged on each layer of the monitor: same-layer shapes that share area
# Shapes that only touch are not counted, and spacing is left to the chip's DRC.
set block_shapes [layer_shapes [$block findInst u_block]]
set monitor_shapes [layer_shapes $monitor]
set overlaps 0
puts [format "%-6s %8s %8s %8s %12s" layer monitor block overlaps "area um2"]
foreach layer [lsort [dict keys $monitor_shapes]] {
  set pairs 0
  set area 0.0
  set others [expr {[dict exists $block_shapes $layer] ? [dict get $block_shapes $layer] : {}}]
  foreach shape [dict get $monitor_shapes $layer] {
    foreach other $others {
      if {[$shape xMin] < [$other xMax] && [$other xMin] < [$shape xMax] &&
          [$shape yMin] < [$other yMax] && [$other yMin] < [$shape yMax]} {
        incr pairs
        set area [expr {$area + [area_um2 [$shape intersect $other] $dbu]}]
      }
    }
  }
  puts [format "%-6s %8d %8d %8d %12.3f" $layer [llength [dict get $monitor_shapes $layer]] [llength $others] $pairs $area]
  incr overlaps $pairs
}
set outline [[[$block findInst u_block] getBBox] getBox]
puts [format "outlines overlap by %.0f um2, as the monitor stands inside the block's rectangle" \
  [area_um2 [$outline intersect $monitor_box] $dbu]]

# access to each monitor pin from M5, the share of its shape that the block leaves free above it
set above [expr {[dict exists $block_shapes M5] ? [dict get $block_shapes M5] : {}}]
foreach mterm [[$monitor getMaster] getMTerms] {
  set iterm [$monitor findITerm [$mterm getName]]
  set pin [$iterm getBBox]
  set covered 0.0
  foreach other $above {
    if {[$pin xMin] < [$other xMax] && [$other xMin] < [$pin xMax] && [$pin yMin] < [$other yMax] && [$other yMin] < [$pin yMax]} {
      set covered [expr {$covered + [area_um2 [$pin intersect $other] $dbu]}]
    }
  }
  puts [format "pin %-8s %-6s free on M5 above: %5.1f%%" [$mterm getName] [string tolower [$mterm getSigType]] \
    [expr {100 * (1 - $covered / [area_um2 $pin $dbu])}]]
}

if {!$within || $overlaps} {
  error "keepout_place: [expr {$within ? {} : {monitor outside the keep-out, }}]$overlaps overlapping shape pairs"
}
puts "keepout_place: monitor placed in the keep-out with no overlapping shapes"
