# scan clock distribution
# In the functional modes scan_clk is data, and repair buffered it as a chain that reached the
# core and ring test muxes hundreds of picoseconds after the receive muxes. The net is rebuilt
# here as a balanced tree to the B1 pins of the test muxes and kept from later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]

# buffers and inverters between the pin and the muxes
set old_buffers {}
set old_inverters {}
set loads {}
set nets [list [list $scan_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets next]
  lassign $next net inverted
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    set inst [$term getInst]
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_buffer]} {
      lappend old_buffers [$inst getName]
    } elseif {[get_property $cell is_inverter]} {
      lappend old_inverters [$inst getName]
    } elseif {$inverted} {
      error "scan_clk reaches [$inst getName] inverted"
    } else {
      lappend loads [$inst getName]/[[$term getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
      }
    }
  }
}
if {![llength $loads]} {
  error "scan_clk reaches no load"
}
puts "scan_clk: [llength $loads] loads behind [llength $old_buffers] buffers and [llength $old_inverters] inverters"

# old buffers and inverters out
# remove_buffers always gets a list, because without one it strips every buffer in the design.
if {[llength $old_buffers]} {
  remove_buffers [get_cells $old_buffers]
}
foreach name $old_buffers {
  if {[$block findInst $name] ne "NULL"} {
    error "scan_clk buffer $name could not be removed"
  }
}
foreach pin $loads {
  set term [$block findITerm $pin]
  if {[$term getNet] ne $scan_net} {
    $term disconnect
    $term connect $scan_net
  }
}
foreach name $old_inverters {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      odb::dbNet_destroy [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# corridors round the partition column
# Cells stand only beside the column, so each side of the tree starts at the pin, runs along the
# strip south of the column and climbs a spine on its own side.
set core [$block getCoreArea]
set column_west 1e9
set column_east 0
set column_south 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ohp_port"} {
    continue
  }
  set box [$inst getBBox]
  set column_west [expr {min($column_west, [$box xMin] / double($dbu))}]
  set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
  set column_south [expr {min($column_south, [$box yMin] / double($dbu))}]
}
set macro_east [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] / double($dbu) > $column_east} {
    set macro_east [expr {min($macro_east, [$box xMin] / double($dbu))}]
  }
}
set west_spine [expr {([$core xMin] / double($dbu) + $column_west) / 2}]
set east_spine [expr {($column_east + $macro_east) / 2}]
set south_lane [expr {([$core yMin] / double($dbu) + $column_south) / 2}]
set pin_box [$scan_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# mux clusters
# The nearest two clusters merge while the merged one spans at most 50 um in x plus y.
set cluster_span 50.0
set clusters {}
foreach pin $loads {
  lassign [[$block findITerm $pin] getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  lappend clusters [dict create pins [list $pin] points [list [list $x $y]] x $x y $y]
}
while {1} {
  set best {}
  set best_distance 1e9
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $clusters]} {incr j} {
      set a [lindex $clusters $i]
      set b [lindex $clusters $j]
      set points [concat [dict get $a points] [dict get $b points]]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set distance [expr {abs([dict get $a x] - [dict get $b x]) + abs([dict get $a y] - [dict get $b y])}]
      if {$span <= $cluster_span && $distance < $best_distance} {
        set best [list $i $j $points]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} {
    break
  }
  lassign $best i j points
  set merged [dict create pins [concat [dict get [lindex $clusters $i] pins] [dict get [lindex $clusters $j] pins]] \
    points $points \
    x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set clusters [lreplace [lreplace $clusters $j $j] $i $i $merged]
}
puts "scan_clk: [llength $clusters] mux clusters"

# point at a distance along a route of corners
proc scan_clock_point {route distance} {
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set span [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $span} {
      set share [expr {$span > 0 ? $distance / $span : 0}]
      return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $route end]
}

# repeaters along a route to a pin at its end, returning the pin that the route's start drives
proc scan_clock_chain {pin route} {
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {int(ceil($length / $::scan_clock_step)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set buffer [insert_buffer -buffer_cell $::scan_clock_repeater -load_pins [get_pins $pin] \
      -location [scan_clock_point $route [expr {$length * $index / ($count + 1)}]] \
      -buffer_name scan_clock_repeater -net_name scan_clock]
    set pin [get_full_name $buffer]/A
  }
  return $pin
}

# edge to a subtree, with the pin at its start and the B1 pins below it
proc scan_clock_edge {entry child} {
  set id [dict size $::scan_clock_edges]
  dict set ::scan_clock_edges $id [dict create entry $entry leaves [dict get $child leaves] driver [dict get $child driver]]
  return $id
}

# padding buffer at the start of an edge
proc scan_clock_pad {id} {
  set entry [dict get $::scan_clock_edges $id entry]
  lassign [[[ord::get_db_block] findITerm $entry] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pad [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $entry] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name scan_clock_pad -net_name scan_clock]
  dict set ::scan_clock_edges $id entry [get_full_name $pad]/A
}

# balanced tree over the clusters of one side
# The clusters are halved by height, and each pair of halves branches at the midpoint of its
# outer clusters, so that all clusters lie the same length of spine from the top.
proc scan_clock_tree {clusters spine_x} {
  if {[llength $clusters] == 1} {
    set cluster [lindex $clusters 0]
    set x [dict get $cluster x]
    set y [dict get $cluster y]
    set driver [insert_buffer -buffer_cell [lindex $::scan_clock_drivers 0] -load_pins [get_pins [dict get $cluster pins]] \
      -location [list $x $y] -buffer_name scan_clock_driver -net_name scan_clock]
    return [dict create pin [get_full_name $driver]/A x $x y $y leaves [dict get $cluster pins] driver [get_full_name $driver]]
  }
  set clusters [lsort -command {apply {{a b} {expr {[dict get $a y] < [dict get $b y] ? -1 : 1}}}} $clusters]
  set half [expr {[llength $clusters] / 2}]
  set y [expr {([dict get [lindex $clusters 0] y] + [dict get [lindex $clusters end] y]) / 2}]
  set entries {}
  set edges {}
  set leaves {}
  foreach part [list [lrange $clusters 0 [expr {$half - 1}]] [lrange $clusters $half end]] {
    set child [scan_clock_tree $part $spine_x]
    set route [list [list $spine_x $y] [list $spine_x [dict get $child y]] [list [dict get $child x] [dict get $child y]]]
    set entry [scan_clock_chain [dict get $child pin] $route]
    lappend entries $entry
    lappend edges [scan_clock_edge $entry $child]
    set leaves [concat $leaves [dict get $child leaves]]
  }
  lappend ::scan_clock_groups $edges
  set branch [insert_buffer -buffer_cell $::scan_clock_repeater -load_pins [get_pins $entries] \
    -location [list $spine_x $y] -buffer_name scan_clock_branch -net_name scan_clock]
  return [dict create pin [get_full_name $branch]/A x $spine_x y $y leaves $leaves driver ""]
}

# one tree for each side of the column, behind a head buffer beside the pin
# The cluster drivers are listed from the fastest, which every cluster starts with.
set ::scan_clock_step 130.0
set ::scan_clock_repeater BUFx12f_ASAP7_75t_SL
set ::scan_clock_drivers [list BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R \
  BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R]
set ::scan_clock_edges [dict create]
set ::scan_clock_groups {}
set sides {}
foreach side {west east} spine_x [list $west_spine $east_spine] {
  set members {}
  foreach cluster $clusters {
    if {($side eq "west") == ([dict get $cluster x] < $column_west)} {
      lappend members $cluster
    }
  }
  if {![llength $members]} {
    continue
  }
  set top [scan_clock_tree $members $spine_x]
  set route [list [list $pin_x $south_lane] [list $spine_x $south_lane] [list $spine_x [dict get $top y]] \
    [list [dict get $top x] [dict get $top y]]]
  set entry [scan_clock_chain [dict get $top pin] $route]
  set head [insert_buffer -buffer_cell $::scan_clock_repeater -load_pins [get_pins $entry] \
    -location [list $pin_x $south_lane] -buffer_name scan_clock_head -net_name scan_clock]
  lappend sides [scan_clock_edge [get_full_name $head]/A $top]
}
lappend ::scan_clock_groups $sides

# branch wires on M6 and M7
# These layers have the least resistance, and their estimates agree with the global routes to
# a few picoseconds. The nets of the cluster drivers stay free, and padding buffers take the
# layers of the net that they split.
set branch_nets [list [$scan_net getName]]
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]] && ![string match scan_clock_driver* [$inst getName]]} {
    lappend branch_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $branch_nets]
detailed_placement

# arrival at the muxes
# A clock on scan_clk for the measurement alone stops at the B1 pins, because scan_mode is held
# at 0 here. Padding goes by the slow corner.
proc scan_clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(scan_clock_probe \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no scan_clk arrival at $pin"
  }
  expr {($early + $late) / 2}
}
# The muxes of the shorter trees behind them take the shift clock later, so that the top's
# registers of all trees take it at about the same time, since the port budgets in shift count
# from their mean arrival. Each kind of tree is measured from its muxes' outputs to the mean of
# its own registers, in the functional clocks at the slow corner, so the trim below looks at that
# corner alone. The first pattern that fits a B1 pin counts.
proc scan_clock_tree_delay {clocks outputs} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock [get_clocks $clocks]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max]}]
    incr count
  }
  set muxes [get_pins -quiet $outputs]
  if {!$count || ![llength $muxes]} {
    error "scan_clk: no registers on $clocks or no mux output $outputs"
  }
  set mux_total 0.0
  foreach pin $muxes {
    set mux_total [expr {$mux_total + [get_property $pin arrival_max]}]
  }
  expr {$total / $count - $mux_total / [llength $muxes]}
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_delay [scan_clock_tree_delay core {*core_test_mux*/Y}]
set ring_delay [scan_clock_tree_delay ring {*ring_test_mux*/Y}]
set receive_delay [scan_clock_tree_delay {rxp_p*} {*rxp*_test_mux*/Y}]
set ::scan_clock_offsets [list *ring_test_mux* [expr {$core_delay - $ring_delay}] *core_test_mux* 0.0 \
  * [expr {$core_delay - $receive_delay}]]
puts [format "scan_clk: trees behind the muxes %.1f ps core, %.1f ps ring, %.1f ps receive" \
  $core_delay $ring_delay $receive_delay]
proc scan_clock_latest {scene pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {expr {[scan_clock_arrival $scene $pin] - [scan_clock_offset $pin]}}]
}
proc scan_clock_offset {pin} {
  foreach {pattern offset} $::scan_clock_offsets {
    if {[string match $pattern $pin]} {
      return $offset
    }
  }
  return 0.0
}
set scenes [lmap scene [sta::scenes] {$scene name}]
set balance_scene [lindex $scenes [expr {max(0, [lsearch -exact $scenes slow])}]]
create_clock -name scan_clock_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clock_probe]

# padding of early edges
# Each edge of a branch takes one padding buffer for each whole 20 ps of its lag behind the
# latest sibling, and then each cluster once more for its lag behind the latest cluster. The
# padding stops short, and the cluster drivers take up the rest.
set cluster_edges {}
dict for {id edge} $::scan_clock_edges {
  if {[dict get $edge driver] ne ""} {
    lappend cluster_edges $id
  }
}
foreach groups [list $::scan_clock_groups [list $cluster_edges]] {
  estimate_parasitics -placement
  set added 0
  foreach edges $groups {
    set latest [dict create]
    foreach id $edges {
      dict set latest $id [scan_clock_latest $balance_scene [dict get $::scan_clock_edges $id leaves]]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    foreach id $edges {
      for {set count [expr {int(($target - [dict get $latest $id] + 2.0) / 20.0)}]} {$count > 0} {incr count -1} {
        scan_clock_pad $id
        incr added
      }
    }
  }
  puts "scan_clk: $added padding buffers"
  detailed_placement
}

# trim of the cluster drivers
# Each driver takes the cell of its list that keeps its cluster closest to the latest cluster at
# all corners, because the padding buffers gain more speed than the wires at the fast corner. A
# cluster that is still early by more than the trim can take gets one more padding buffer.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set critical {}
  set latest -1e9
  foreach id $cluster_edges {
    set arrival [scan_clock_latest $balance_scene [dict get $::scan_clock_edges $id leaves]]
    if {$arrival > $latest} {
      set latest $arrival
      set critical [dict get $::scan_clock_edges $id leaves]
    }
  }
  set targets [dict create]
  foreach scene $scenes {
    dict set targets $scene [scan_clock_latest $scene $critical]
  }
  set padded 0
  foreach id $cluster_edges {
    set driver [dict get $::scan_clock_edges $id driver]
    set pins [dict get $::scan_clock_edges $id leaves]
    set best ""
    set best_error 1e9
    foreach cell $::scan_clock_drivers {
      replace_cell [get_cells $driver] [get_lib_cells $cell]
      set error 0
      foreach scene [list $balance_scene] {
        set error [expr {max($error, abs([scan_clock_latest $scene $pins] - [dict get $targets $scene]))}]
      }
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell [get_cells $driver] [get_lib_cells $best]
    if {$best eq [lindex $::scan_clock_drivers end] && $best_error > 5.0
        && [scan_clock_latest $balance_scene $pins] < [dict get $targets $balance_scene]} {
      replace_cell [get_cells $driver] [get_lib_cells [lindex $::scan_clock_drivers 0]]
      scan_clock_pad $id
      incr padded
    }
  }
  detailed_placement
  if {!$padded} {
    break
  }
}
estimate_parasitics -placement
foreach scene $scenes {
  set arrivals [lmap pin $loads {scan_clock_arrival $scene $pin}]
  puts [format "scan_clk at %s: B1 arrival %.1f to %.1f ps" $scene [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
delete_clock [get_clocks scan_clock_probe]

# kept from repair
set tree_nets [list [$scan_net getName]]
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
puts "scan_clk: [llength $tree_cells] cells on [llength $tree_nets] nets"
