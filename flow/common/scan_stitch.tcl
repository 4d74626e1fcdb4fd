set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_OUTPUT_CELL)]
set input_master [$db findMaster $::env(SCAN_INPUT_CELL)]

# clock tree of a register, found through buffers, inverters and clock gates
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
      break
    }
  }
  return [$net getName]
}

# scan flops grouped by clock tree
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set root [clock_tree_root [[$inst findITerm CLK] getNet]]
  dict lappend trees $root [list $x $y $inst]
}

# each tree in bands 10 rows high, alternating direction, so that neighbours in a chain sit close
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
foreach root [lsort [dict keys $trees]] {
  set rows [dict create]
  foreach flop [dict get $trees $root] {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  foreach index [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $index]]
    if {$index % 2} {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend order [list $root {*}$flop]
    }
  }
}

# chains of equal length cut from that order, with a lockup latch wherever a chain changes tree
set total [llength $order]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set source_port [$block findBTerm "scan_in\[$chain\]"]
  set source_net [$source_port getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $source_port connect $source_net
  }
  set previous_root ""
  set previous_inst ""
  set roots {}
  set length 0

  # the chain input gets a buffer beside its first flop, because sign-off asks for one at every port
  set input_buffer [odb::dbInst_create $block $input_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect $source_net
  set source_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $source_net
  set first_inst [lindex $order $first 3]
  $input_buffer setLocation [[$first_inst getBBox] xMin] [[$first_inst getBBox] yMin]
  $input_buffer setPlacementStatus PLACED
  $input_buffer setDoNotTouch 1

  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $order $index] root x y inst
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block scan_link_${chain}_$lockups]
      [$latch findITerm Q] connect $source_net
      $latch setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      puts $report "$chain $length [$latch getName] lockup"
      incr lockups
    }
    if {$root ne $previous_root} {
      lappend roots $root
    }
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $source_net
    }
    puts $report "$chain $length [$inst getName] $root"
    incr length
    set previous_root $root
    set previous_inst $inst
  }

  # the scan output port comes off its tie cell before the chain reaches it
  # A tie net that still feeds other pins keeps its tie but loses the port's name, because the
  # netlist writer would otherwise join it to the port bit and give the port two drivers.
  set sink_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$sink_port getNet]
  if {$tied_net ne "NULL"} {
    $sink_port disconnect
    set loads 0
    foreach term [$tied_net getITerms] {
      incr loads [$term isInputSignal]
    }
    if {$loads} {
      $tied_net rename scan_out_tie_$chain
      puts "scan chain $chain: $loads other pins keep the tie of scan_out\[$chain\]"
    } else {
      foreach term [$tied_net getITerms] {
        set tie [$term getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied_net
    }
  }
  set sink_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $sink_port connect $sink_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_driver_$chain]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $sink_net
  $buffer setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  # the driver keeps its size, because repair sizes it down against the level's own bound on the
  # chain output while the top's wire behind it needs the drive
  $buffer setDoNotTouch 1

  set inverting [expr {$length % 2 ? "inverting" : "non-inverting"}]
  puts "scan chain $chain: $length flops, $inverting, trees [join $roots {, }]"
}
close $report
puts "scan stitching: $total flops in $chain_count chains, $lockups lockup latches"
