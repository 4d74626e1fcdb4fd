# slice clock duty cycle
# Every clock buffer falls more slowly than it rises at SS, so each buffer level widens the slice
# clock's high phase by 2 to 5 ps, and the port buffer, the test mux and the OR before the trees
# add about 11 ps. Each path of a slice tree therefore gets a pair of small inverters at the inputs
# of two of its buffers, and the buffers between the two carry the other polarity and narrow the
# high phase by as much as they would have widened it. Every path gets exactly one pair, so that
# its insertion delay grows by the same two inverters and the tree's balance stays. Where on each
# path the pair goes is chosen from the buffers' own widening in the slow corner's timing, so that
# the widening at every sink of the tree, the mux's share included, comes out closest to zero.
set half_period 319.965

# roots: the partition's slice clock pins, or at the top the trees from the test muxes to the
# clock muxes' gates and then the mux outputs
# The partition cannot see the top. The slice clock reaches its pins with the high phase widened
# by 1 to 16 ps at SS, by the mux and by the part of the top's tree that the top could not turn,
# so the partition's trees aim to take off the middle of that. A partition pin right behind a
# mux's OR has no buffer of the top's between, so the top turns the tree of the 400G clock ahead
# of the gates too, which carries that clock's port buffer and test mux share away before the
# mux. A test mux that drives its gates with no buffer between has nothing to turn and is left.
# Each root's widening before it is read from timing when its turn comes, after the trees ahead
# of it have their pairs.
set pin_widening 11.0
set roots {}
foreach port [get_ports -quiet rx_l*_clk] {
  lappend roots [list [get_full_name $port] [get_nets -of_objects $port] $pin_widening]
}
foreach output [get_pins -quiet u_rx*_test_mux.u_cell/Y] {
  lappend roots [list [get_full_name $output] [get_nets -of_objects $output] timed]
}
foreach output [get_pins -quiet u_port*_clock_mux*.u_or/Y] {
  lappend roots [list [get_full_name $output] [get_nets -of_objects $output] timed]
}
if {![llength $roots]} {
  error "slice clock phase: no slice clock pin or mux output in [[ord::get_db_block] getName]"
}

# a pair inverter for a pin, the inverter from INVx2 up whose input is closest to the pin's own load,
# so that the net before it sees the same load
proc slice_clock_inverter {pin} {
  set load [get_property [get_property [get_pins $pin] liberty_port] capacitance]
  set best ""
  set best_distance 1e9
  foreach size {2 3 4 5 6 8} {
    set input [lindex [get_lib_pins -of_objects [lindex [get_lib_cells INVx${size}_ASAP7_75t_R] 0] -filter "direction == input"] 0]
    set distance [expr {abs([get_property $input capacitance] - $load)}]
    if {$distance < $best_distance} {
      set best INVx${size}_ASAP7_75t_R
      set best_distance $distance
    }
  }
  return $best
}

# one inverter at a pin's input, placed at the pin
proc slice_clock_insert {pin} {
  set block [ord::get_db_block]
  set term [sta::sta_to_db_pin [get_pins $pin]]
  set net [$term getNet]
  set index [incr ::slice_clock_count]
  set master [[ord::get_db] findMaster [slice_clock_inverter $pin]]
  set inverter [odb::dbInst_create $block $master slice_clock_cell_$index]
  set output [odb::dbNet_create $block slice_clock_net_$index]
  $output setSigType CLOCK
  lassign [$term getAvgXY] found x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  $term disconnect
  $term connect $output
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $output
  return slice_clock_cell_$index/A
}

# one inverter between a leaf driver and its sinks, of the driver's own drive and at the sinks'
# centre, so that the sinks' wire keeps the drive that the tree builder gave it
proc slice_clock_insert_after {cell sinks} {
  set block [ord::get_db_block]
  set instance [$block findInst $cell]
  set master [[$instance getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  if {![regexp {^(?:BUF|INV)x(\d+)} $master -> drive]} {
    error "slice clock phase: no drive in the name $master"
  }
  set best 2
  foreach size {2 3 4 5 6 8 11 13} {
    if {abs(log(double($size) / $drive)) < abs(log(double($best) / $drive)) - 1e-6} {
      set best $size
    }
  }
  set driven [[$instance findITerm Y] getNet]
  set index [incr ::slice_clock_count]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx${best}_ASAP7_75t_$flavour] \
    slice_clock_cell_$index]
  set output [odb::dbNet_create $block slice_clock_net_$index]
  $output setSigType CLOCK
  set x 0
  set y 0
  foreach pin $sinks {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$term getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    $term disconnect
    $term connect $output
  }
  $inverter setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $driven
  [$inverter findITerm Y] connect $output
}

# the tree behind one root, as buffers and inverters with their parent, children and sinks
# Each buffer's own widening is the growth of its output's high phase over its input's, in the
# slow corner's late edges. An inverter that the tree builder put in is counted as adding
# nothing, and its parity counts the tree's own inverters up to its output.
proc slice_clock_tree {root net} {
  set tree [dict create $root [dict create children {} sinks {} parity 0]]
  set queue [list [list $root $net]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] parent net
    set queue [lrange $queue 1 end]
    set children {}
    set sinks {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      set inverter [get_property $master is_inverter]
      if {!$inverter && ![get_property $master is_buffer]} {
        lappend sinks [get_full_name $load]
        continue
      }
      set name [get_full_name $cell]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set widening [expr {$inverter ? 0.0 : [get_property $output arrival_max_fall] -
        [get_property $output arrival_max_rise] - [get_property $load arrival_max_fall] +
        [get_property $load arrival_max_rise]}]
      dict set tree $name [dict create parent $parent children {} sinks {} input [get_full_name $load] \
        widening $widening parity [expr {[dict get $tree $parent parity] ^ $inverter}]]
      lappend children $name
      lappend queue [list $name [get_nets -of_objects $output]]
    }
    dict set tree $parent children $children
    dict set tree $parent sinks $sinks
  }
  return $tree
}

# best place of the pair below a cell
# A cell's state counts the pair's inverters before it, 0, 1 or 2. A buffer adds its widening to
# the sinks' high phase where its state and the tree's own inverters before it are even together,
# and takes it off where they are odd. A cell that drives sinks is in state 2, or in state 1 with
# the second inverter at its output before the sinks (state 3 here), which lets the leaf drivers
# carry the other polarity too. The result is the largest widening left at a sink and the sum
# over the sinks, both to half a picosecond, then the number of inverters, then the states.
proc slice_clock_better {score other} {
  foreach value $score reference $other {
    if {$value != $reference} {
      return [expr {$value < $reference}]
    }
  }
  return 0
}
proc slice_clock_best {tree name parent_state sum} {
  set best {}
  set sinks [dict get $tree $name sinks]
  set widening [dict get $tree $name widening]
  for {set state $parent_state} {$state <= 3} {incr state} {
    if {($state < 2 && [llength $sinks]) || ($state == 3 && ($parent_state > 1 || ![llength $sinks]))} {
      continue
    }
    set inner [expr {$state == 3 ? 1 : $state}]
    set odd [expr {($inner + [dict get $tree $name parity]) % 2}]
    set here [expr {$sum + ($odd ? -$widening : $widening)}]
    set worst [expr {[llength $sinks] ? abs($here) : 0.0}]
    set spread [expr {[llength $sinks] * abs($here)}]
    set inserted [expr {$state == 3 ? 2 - $parent_state : $state - $parent_state}]
    set choice [list $name $state]
    foreach child [dict get $tree $name children] {
      lassign [slice_clock_best $tree $child $inner $here] child_worst child_spread child_inserted child_choice
      set worst [expr {max($worst, $child_worst)}]
      set spread [expr {$spread + $child_spread}]
      incr inserted $child_inserted
      lappend choice {*}$child_choice
    }
    set score [list [expr {round($worst * 2) / 2.0}] [expr {round($spread * 2) / 2.0}] $inserted]
    if {![llength $best] || [slice_clock_better $score [lrange $best 0 2]]} {
      set best [list {*}$score $choice]
    }
  }
  return $best
}

# every sink's inversions, counted again on the changed tree
proc slice_clock_check {root net} {
  set count 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend queue [list [get_nets -of_objects $output] [expr {$parity ^ [get_property $master is_inverter]}]]
      } elseif {$parity} {
        error "slice clock phase: [get_full_name $load] sees $root inverted"
      } else {
        incr count
      }
    }
  }
  return $count
}

# sinks' high phase and rising edge in the slow corner, lowest and highest
proc slice_clock_sinks {pins} {
  set highs {}
  set rises {}
  foreach name $pins {
    set pin [get_pins $name]
    lappend highs [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}]
    lappend rises [get_property $pin arrival_max_rise]
  }
  list [tcl::mathfunc::min {*}$highs] [tcl::mathfunc::max {*}$highs] [tcl::mathfunc::min {*}$rises] \
    [tcl::mathfunc::max {*}$rises]
}

# the states of one root's tree for a given widening before it, and the worst widening expected
proc slice_clock_plan {tree name upstream} {
  set expected [expr {[llength [dict get $tree $name sinks]] ? abs($upstream) : 0.0}]
  set states [dict create $name 0]
  foreach child [dict get $tree $name children] {
    lassign [slice_clock_best $tree $child 0 $upstream] worst spread inserted choice
    set expected [expr {max($expected, $worst)}]
    foreach {cell state} $choice {
      dict set states $cell $state
    }
  }
  list $states $expected
}

# the inverters of one plan, numbered from the count before them
# A sink on the root's own net, such as a partition pin right behind the OR, gets both inverters
# at its input, which keeps its delay in step with the rest of the tree.
proc slice_clock_apply {tree name states} {
  dict for {cell state} $states {
    if {$cell eq $name} {
      continue
    }
    set parent_state [dict get $states [dict get $tree $cell parent]]
    if {$parent_state == 3} {
      set parent_state 1
    }
    set pin [dict get $tree $cell input]
    for {set count [expr {min($state, 2) - $parent_state - ($state == 3)}]} {$count > 0} {incr count -1} {
      set pin [slice_clock_insert $pin]
    }
    if {$state == 3} {
      slice_clock_insert_after $cell [dict get $tree $cell sinks]
    }
  }
  foreach pin [dict get $tree $name sinks] {
    slice_clock_insert [slice_clock_insert $pin]
  }
}

# the inverters numbered above a count taken out again, their loads back on their input nets
proc slice_clock_undo {start} {
  set block [ord::get_db_block]
  for {set index $::slice_clock_count} {$index > $start} {incr index -1} {
    set inverter [$block findInst slice_clock_cell_$index]
    set input [[$inverter findITerm A] getNet]
    set output [[$inverter findITerm Y] getNet]
    odb::dbInst_destroy $inverter
    foreach term [$output getITerms] {
      $term disconnect
      $term connect $input
    }
    odb::dbNet_destroy $output
  }
  set ::slice_clock_count $start
}

# the sinks' widening as timed, counted from the widening before the root
proc slice_clock_timed {name sinks upstream} {
  set root [get_ports -quiet $name]
  if {![llength $root]} {
    set root [get_pins $name]
  }
  set base [expr {[get_property $root arrival_max_fall] - [get_property $root arrival_max_rise] - $upstream}]
  set found [dict create]
  foreach pin $sinks {
    set pin_object [get_pins $pin]
    dict set found $pin [expr {[get_property $pin_object arrival_max_fall] - [get_property $pin_object arrival_max_rise] - $base}]
  }
  return $found
}

# pairs, root by root
# The model counts every inverter as adding nothing, which the leaf drivers' output inverters,
# each driving a whole cluster, do not, and their share differs from plan to plan. The plans
# made for a few offsets of the widening before the tree are therefore each put in and timed,
# and the one that leaves the smallest widening at its worst sink is kept.
set ::slice_clock_count 0
foreach root $roots {
  lassign $root name net upstream
  if {$upstream eq "timed"} {
    set output [get_pins $name]
    set upstream [expr {[get_property $output arrival_max_fall] - [get_property $output arrival_max_rise] - $half_period}]
  }
  set tree [slice_clock_tree $name $net]
  if {[string match *_test_mux* $name] && ![llength [dict get $tree $name children]]} {
    puts "slice clock phase: $name drives its sinks with no buffer between, left as it is"
    continue
  }
  set sinks {}
  dict for {cell entry} $tree {
    lappend sinks {*}[dict get $entry sinks]
  }
  if {![llength $sinks]} {
    error "slice clock phase: $name reaches no sink"
  }
  set before [slice_clock_sinks $sinks]
  set start $::slice_clock_count

  set tried {}
  set kept {}
  foreach offset {0 -3 -6 -9 -12 3 6} {
    lassign [slice_clock_plan $tree $name [expr {$upstream + $offset}]] states expected
    if {$states in $tried} {
      continue
    }
    lappend tried $states
    slice_clock_apply $tree $name $states
    estimate_parasitics -placement
    set worst 0.0
    dict for {pin value} [slice_clock_timed $name $sinks $upstream] {
      set worst [expr {max($worst, abs($value))}]
    }
    puts [format "slice clock phase: %s offset %+d ps, %d inverters, widening at most %.1f ps expected and %.1f ps timed" \
      $name $offset [expr {$::slice_clock_count - $start}] $expected $worst]
    if {![llength $kept] || $worst < [lindex $kept 1]} {
      set kept [list $states $worst]
    }
    slice_clock_undo $start
  }
  slice_clock_apply $tree $name [lindex $kept 0]

  set count [slice_clock_check $name $net]
  estimate_parasitics -placement
  set after [slice_clock_sinks $sinks]
  puts [format "slice clock phase: %s, %d sinks, %d inverters, widening before %+.1f ps, widening at most %.1f ps timed,\
    high %.1f to %.1f ps (was %.1f to %.1f), rising edge %.1f to %.1f ps (was %.1f to %.1f)" $name $count \
    [expr {$::slice_clock_count - $start}] $upstream [lindex $kept 1] [lindex $after 0] [lindex $after 1] \
    [lindex $before 0] [lindex $before 1] [lindex $after 2] [lindex $after 3] [lindex $before 2] [lindex $before 3]]
}
puts "slice clock phase: $::slice_clock_count inverters on [llength $roots] trees"
detailed_placement
estimate_parasitics -placement
