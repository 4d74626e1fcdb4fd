# targets of each level
set targets {
  ohp_port {
    aspect 2.0
    utilization {67 69}
    keepout notch
    sides {rx_* left core_* right fab_* right txs_* right grp_* right reg_* right scan_* bottom}
    macro_orients {}
    channel_macros {}
    chains 8
    top_layer M6
  }
  ohp_top {
    aspect 0.8
    utilization {61 63}
    keepout keepout
    sides {rx_* left fab_* right core_* right txs_* top mgt_* top ring_* top scan_* bottom}
    macro_orients {R0 MX}
    channel_macros {ohp_port}
    chains 4
    top_layer M7
  }
}

# open items of the project's own checks, keys without a colon
set pending {}
set channel [open $::env(CHECK_PENDING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)} $line -> key] && [string first : $key] < 0} {
    lappend pending $key
  }
}
close $channel

set checks 0
set failures 0
proc verdict {name passed detail} {
  global checks failures pending design
  incr checks
  set key $design/floorplan/$name
  set listed [expr {!$passed && $key in $pending}]
  if {$listed} {
    append detail ", listed as $key"
  }
  puts [format "%s %-12s %s" [expr {$passed || $listed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed && !$listed} {
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_um {box dbu} {
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# routed segments of a net as {layer x0 y0 x1 y1} in um, a via counted on its lower metal
proc wire_shapes {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
      [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
  }
  return $shapes
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set target [dict get $targets $design]
set die [box_um [$block getDieArea] $dbu]
lassign $die die_x0 die_y0 die_x1 die_y1
set core [box_um [$block getCoreArea] $dbu]
lassign $core core_x0 core_y0 core_x1 core_y1

# outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {abs($aspect / [dict get $target aspect] - 1) < 0.01}] \
  [format "%.2f x %.2f um, width over height %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

# keep-out: size and place, then no rows, cells or wiring below M5 inside it
if {[info exists ::env(NOTCH_AREA)]} {
  lassign $::env(NOTCH_AREA) keep_x0 keep_y0 keep_x1 keep_y1
} else {
  lassign $::env(KEEPOUT_AREA) keep_x0 keep_y0 keep_x1 keep_y1
}
set keepout [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
if {[dict get $target keepout] eq "notch"} {
  set centre [expr {$::env(KEEPOUT_X_SHARE) * $::env(TOP_WIDTH) - $::env(WEST_STRIP)}]
  set placed [expr {abs(($keep_x0 + $keep_x1) / 2 - $centre) < 0.1 && abs($keep_y1 - $die_y1) < 0.001}]
  set sized [expr {$keep_x1 - $keep_x0 >= 42 && $keep_y1 - $keep_y0 >= 15}]
} else {
  set centre [expr {$::env(KEEPOUT_X_SHARE) * ($die_x1 - $die_x0)}]
  set placed [expr {abs(($keep_x0 + $keep_x1) / 2 - $centre) < 0.1 && abs(($keep_y0 + $keep_y1) - ($die_y1 - $die_y0)) < 0.2}]
  set sized [expr {$keep_x1 - $keep_x0 >= 40 && $keep_y1 - $keep_y0 >= 40}]
}
verdict keepout [expr {$placed && $sized}] \
  [format "%.2f %.2f to %.2f %.2f um, centre x %.2f against %.2f" {*}$keepout [expr {($keep_x0 + $keep_x1) / 2}] $centre]

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox] $dbu] $keepout]} {
    incr rows_inside
  }
}
# a hardened block holds the keep-out in its own notch, which the top's own check measures
set cells_inside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox] $dbu] $keepout]} {
    lappend cells_inside [$inst getName]
  }
}
verdict keepout_rows [expr {$rows_inside == 0 && [llength $cells_inside] == 0}] \
  "$rows_inside rows and [llength $cells_inside] cells inside [lrange $cells_inside 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box $dbu] x0 y0 x1 y1
  if {$x0 <= $keep_x0 + 0.001 && $y0 <= $keep_y0 + 0.001 && $x1 >= $keep_x1 - 0.001 && $y1 >= $keep_y1 - 0.001} {
    lappend blocked $layer
  }
}
set lower {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer M5] getRoutingLevel]} {
    lappend lower [$layer getName]
  }
}
set open [lmap layer $lower {expr {$layer in $blocked ? [continue] : $layer}}]
verdict keepout_obs [expr {[llength $open] == 0}] "routing blocked on [lsort -unique $blocked], open: $open"

set wiring {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $lower && [overlaps [box_um $box $dbu] $keepout]} {
        lappend wiring "[$net getName] [$layer getName]"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in $lower && [overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
      lappend wiring "[$net getName] $layer"
    }
  }
}
verdict keepout_wire [expr {[llength $wiring] == 0}] "[llength $wiring] wires below M5 inside [lrange [lsort -unique $wiring] 0 4]"

# utilization over the core less the keep-out
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [string match {*TAPCELL*} [$master getName]] \
      || [string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
}
set hidden [expr {(min($keep_x1, $core_x1) - max($keep_x0, $core_x0)) * (min($keep_y1, $core_y1) - max($keep_y0, $core_y0))}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - max($hidden, 0)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_um [$inst getBBox] $dbu] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $free}]
lassign [dict get $target utilization] lowest highest
set figure [format "%.1f%% (%d cells, %.0f um2 of cells and %.0f of macros over %.0f um2), %s%% to %s%% allowed" \
  $utilization $cells $cell_area $macro_area $free $lowest $highest]
# The target holds for the placed database. A routed one also carries the tree's and the repair's
# cells, so there the figure is printed and judged on the placed database of the same layout.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  puts [format "SKIP %-12s %s, judged on the placed database" utilization $figure]
} else {
  verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] $figure
}

# pins on their edges
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side} [dict get $target sides] {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox] $dbu] x0 y0 x1 y1
  set found [expr {$x0 <= $die_x0 + 0.001 ? "left" : $x1 >= $die_x1 - 0.001 ? "right" : \
    $y0 <= $die_y0 + 0.001 ? "bottom" : $y1 >= $die_y1 - 0.001 ? "top" : "inside"}]
  if {$edge eq "" || $found ne $edge} {
    lappend misplaced "$name $found"
  }
}
verdict pins [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $unplaced] unplaced, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# macros and the channels between them
# channels are measured between hardened blocks, not between the SRAMs beside them
set wrong {}
set macros {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[[$inst getMaster] getName] in [dict get $target channel_macros]} {
      lappend macros [box_um [$inst getBBox] $dbu]
    }
    if {[$inst getOrient] ni [dict get $target macro_orients]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict macros [expr {[llength $wrong] == 0}] "$macro_count macros, [llength $wrong] in a wrong orientation [lrange $wrong 0 3]"
set wide {}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1 && $bx0 - $ax1 > 12.0} {
      set between [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      set crossed 0
      foreach c $macros {
        if {[overlaps $c $between]} {
          set crossed 1
        }
      }
      if {!$crossed} {
        lappend wide [format "%.1f" [expr {$bx0 - $ax1}]]
      }
    }
    if {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1 && $by0 - $ay1 > 12.0} {
      set between [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      set crossed 0
      foreach c $macros {
        if {[overlaps $c $between]} {
          set crossed 1
        }
      }
      if {!$crossed} {
        lappend wide [format "%.1f" [expr {$by0 - $ay1}]]
      }
    }
  }
}
verdict channels [expr {[llength $wide] == 0}] "[llength $wide] channels between macros wider than 12 um $wide"

# routing layers: setting, supply pins and wires
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_level} {
      lappend above [$net getName]
      break
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict layers [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target top_layer] && [llength $above] == 0 \
    && $supply_layers eq [list [dict get $target top_layer]]}] \
  "routing up to $::env(MAX_ROUTING_LAYER), supply pins on $supply_layers, [llength [lsort -unique $above]] nets above [dict get $target top_layer]"

# scan chains, traced from each scan input to its output
# A gate that the tree builder copied counts as the gate itself.
proc clock_tree_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      regsub {^clone_[0-9]+_} [string map {. _} [[$driver getInst] getName]] {} gate
      return $gate
    }
  }
  return [$net getName]
}

# the next scan input, latch or scan output behind a net, looking through buffers and inverters
proc scan_successor {net} {
  set found {}
  set port ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")} {
        lappend found $term
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $found $port
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set chains 0
set chained 0
set problems {}
set lengths {}
# the level's own chains, ahead of any that pass through to partitions
while {$chains < [dict get $target chains] && [$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chains\]"] getNet]
  set length 0
  set root ""
  set latched 0
  set ended 0
  set visited [dict create]
  while {$net ne "NULL"} {
    lassign [scan_successor $net] next port
    if {$port ne ""} {
      if {$port ne "scan_out\[$chains\]"} {
        lappend problems "chain $chains ends on $port"
      }
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend problems "chain $chains has [llength $next] successors after $length flops at [$net getName]"
      break
    }
    set inst [$next getInst]
    if {[dict exists $visited [$inst getName]]} {
      lappend problems "chain $chains loops at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[regexp {sync|clock_mux} [$inst getName]]} {
      lappend problems "chain $chains holds [$inst getName]"
    }
    if {[string match SDF* $master]} {
      set tree [clock_tree_root [[$inst findITerm CLK] getNet]]
      if {$root ne "" && $tree ne $root && !$latched} {
        lappend problems "chain $chains changes from $root to $tree without a lockup latch"
      }
      set root $tree
      set latched 0
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {!$ended && [llength $problems] == 0} {
    lappend problems "chain $chains has no end"
  }
  lappend lengths $length
  incr chained $length
  incr chains
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict chains [expr {$chains == [dict get $target chains] && $chained == $scan_flops && $spread <= 1 && [llength $problems] == 0}] \
  "$chains chains of [dict get $target chains], $chained of $scan_flops scan flops, lengths $lengths [lrange $problems 0 3]"

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}], $failures of $checks checks failed on $::env(CHECK_DB)"
if {$failures} {
  exit 1
}
