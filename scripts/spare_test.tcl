read_db $::env(SPARE_TEST_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set spare_kinds {tie nand nor inv buf flop}
set free_kinds {flop}

if {[info exists ::env(SPARE_TEST_ADD)] && $::env(SPARE_TEST_ADD)} {
  source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}

# spares that an ECO has taken, one instance a line, which are judged as used, not as tied
set used {}
if {[info exists ::env(SPARE_TEST_USED)] && $::env(SPARE_TEST_USED) ne ""} {
  set channel [open $::env(SPARE_TEST_USED)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 1} {
      lappend used $line
    } elseif {[llength $line] > 1} {
      error "unparsed line in $::env(SPARE_TEST_USED): $line"
    }
  }
  close $channel
}

set failures 0
proc verdict {name passed detail} {
  puts [format "%s %-10s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  return $passed
}

# spares by group and kind
proc spares {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_([0-9]+)_([a-z]+)$} [$inst getName] -> group kind]} {
      dict set found $group $kind $inst
    }
  }
  return $found
}

# areas that take no cells, as in the hook
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocked [[$inst getBBox] getBox]
  }
}
foreach shape [concat [$block getBlockages] [$block getObstructions]] {
  lappend blocked [[$shape getBBox] getBox]
}

# scan flops that the chain file lists
set chained {}
set channel [open $::env(SPARE_TEST_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 4 || ![string is integer [lindex $line 0]]} {
    error "unparsed line in $::env(SPARE_TEST_CHAINS): $line"
  }
  lappend chained [string map {\\ {}} [lindex $line 2]]
}
close $channel

proc test_counts {} {
  set spares [spares]
  set groups [dict size $spares]
  set short {}
  foreach kind $::spare_kinds {
    set count 0
    dict for {group members} $spares {
      incr count [dict exists $members $kind]
    }
    lappend tally "$count $kind"
    if {$count != $groups} {
      lappend short $kind
    }
  }
  set basis [odb::dbIntProperty_find $::block spare_logic_cells]
  set logic [expr {$basis eq "NULL" ? 0 : [$basis getValue]}]
  set expected [expr {max(1, round($::env(SPARE_SHARE) * $logic / ([llength $::spare_kinds] - 1)))}]
  verdict counts [expr {$logic > 0 && ![llength $short] && $groups == $expected}] \
    [format "%d groups (%s), %d expected for %d logic cells at %s" $groups [join $tally ", "] $expected $logic $::env(SPARE_SHARE)]
}

# every input on its group's tie, which feeds nothing else, and every output unread
proc test_tied {} {
  set problems {}
  dict for {group members} [spares] {
    if {![dict exists $members tie]} {
      lappend problems "group $group has no tie"
      continue
    }
    set tie_net [[[dict get $members tie] getFirstOutput] getNet]
    if {$tie_net eq "NULL"} {
      lappend problems "spare_${group}_tie drives nothing"
      continue
    }
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal] && ![string match spare_${group}_* [[$term getInst] getName]]} {
        lappend problems "[$tie_net getName] reaches [[$term getInst] getName]"
      }
    }
    dict for {kind inst} $members {
      if {[$inst getName] in $::used} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isInputSignal] && $net ne $tie_net} {
          lappend problems "[$inst getName]/[[$term getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
        if {$kind ne "tie" && [$term isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
          lappend problems "[$inst getName]/[[$term getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  verdict tied [expr {![llength $problems]}] "[llength $problems] problems [lrange $problems 0 3]"
}

# every used spare off its tie, with each input on a signal net and its output driving one
proc test_used {} {
  set problems {}
  set tally [dict create]
  foreach name $::used {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_([a-z]+)$} $name -> group kind]} {
      lappend problems "$name is no spare cell"
      continue
    }
    dict incr tally $kind
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term isInputSignal] && ($net eq "NULL" || [string match spare_*_low [$net getName]])} {
        lappend problems "$name/[[$term getMTerm] getName] still tied"
      }
      if {[$term isOutputSignal] && ($net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2)} {
        lappend problems "$name/[[$term getMTerm] getName] drives nothing"
      }
    }
  }
  verdict used [expr {![llength $problems]}] \
    "[llength $::used] used ([join [lmap {kind count} $tally {list $count $kind}] {, }]), [llength $problems] problems [lrange $problems 0 3]"
}

proc test_dont_touch {} {
  set wrong {}
  dict for {group members} [spares] {
    dict for {kind inst} $members {
      if {[$inst isDoNotTouch] != ($kind ni $::free_kinds)} {
        lappend wrong [$inst getName]
      }
    }
  }
  verdict dont_touch [expr {![llength $wrong]}] \
    "set on every spare but the flops, [llength $wrong] wrong [lrange $wrong 0 3]"
}

proc test_power {} {
  set open {}
  dict for {group members} [spares] {
    dict for {kind inst} $members {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
          lappend open [$inst getName]/[[$term getMTerm] getName]
        }
      }
    }
  }
  verdict power [expr {![llength $open]}] "[llength $open] supply pins open [lrange $open 0 3]"
}

# spare flops off the chain list, and every other scan flop on it
proc test_chains {} {
  set listed [lsearch -all -inline -glob $::chained spare_*]
  set flops 0
  set missing 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr flops
      if {[string map {\\ {}} [$inst getName]] ni $::chained} {
        incr missing
      }
    }
  }
  verdict chains [expr {![llength $listed] && !$missing}] \
    "[llength $listed] spares on the chains [lrange $listed 0 3], $missing of $flops scan flops off them"
}

# legal, on rows and clear of macros, blockages and obstructions
proc test_placement {} {
  set problems {}
  if {[catch {check_placement} message]} {
    lappend problems "check_placement: $message"
  }
  set row_spans [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {group members} [spares] {
    dict for {kind inst} $members {
      set box [[$inst getBBox] getBox]
      if {[$inst getPlacementStatus] ni {PLACED FIXED}} {
        lappend problems "[$inst getName] [$inst getPlacementStatus]"
        continue
      }
      set on_row 0
      if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
          if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            set on_row 1
          }
        }
      }
      if {!$on_row} {
        lappend problems "[$inst getName] off the rows"
      }
      foreach area $::blocked {
        if {[$box overlaps $area] && [[$box intersect $area] area] > 0} {
          lappend problems "[$inst getName] on a blocked area"
        }
      }
    }
  }
  verdict placement [expr {![llength $problems]}] "[llength $problems] problems [lrange $problems 0 2]"
}

proc group_used {members} {
  dict for {kind inst} $members {
    if {[$inst getName] in $::used} {
      return 1
    }
  }
  return 0
}

# groups that no ECO has touched, in each quarter of the core against its share of the row area
# After an ECO the used groups stand where the change is, so a quarter may then hold more than
# its share, but each must keep at least half of it.
proc test_spread {} {
  set core $::core
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set quarters [list \
    [odb::Rect [$core xMin] [$core yMin] $mid_x $mid_y] [odb::Rect $mid_x [$core yMin] [$core xMax] $mid_y] \
    [odb::Rect [$core xMin] $mid_y $mid_x [$core yMax]] [odb::Rect $mid_x $mid_y [$core xMax] [$core yMax]]]
  set areas {0 0 0 0}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    for {set index 0} {$index < 4} {incr index} {
      set quarter [lindex $quarters $index]
      if {[$box overlaps $quarter]} {
        lset areas $index [expr {[lindex $areas $index] + double([[$box intersect $quarter] area])}]
      }
    }
  }
  set total [tcl::mathop::+ {*}$areas]
  set counts {0 0 0 0}
  set spares [spares]
  set intact 0
  dict for {group members} $spares {
    if {[group_used $members]} {
      continue
    }
    incr intact
    set box [[[dict get $members flop] getBBox] getBox]
    set index [expr {([$box xCenter] >= $mid_x) + 2 * ([$box yCenter] >= $mid_y)}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set passed 1
  set table {}
  foreach name {south-west south-east north-west north-east} count $counts area $areas {
    set expected [expr {$intact * $area / $total}]
    if {![llength $::used] && abs($count - $expected) > 0.25 * $expected + 1} {
      set passed 0
    }
    if {[llength $::used] && $count < 0.5 * $expected} {
      set passed 0
    }
    lappend table [format "%s %d (%.1f)" $name $count $expected]
  }
  verdict spread $passed "untouched groups per quarter, expected by row area in brackets: [join $table {, }]"
}

set checks {counts tied used dont_touch power chains placement spread}
foreach check $checks {
  if {![test_$check]} {
    incr failures
  }
}

if {[info exists ::env(SPARE_TEST_OUT)]} {
  write_db $::env(SPARE_TEST_OUT)
}

# planted faults, each of which must fail its check, undone afterwards
# The removed inverter comes last, because it is not put back.
if {[info exists ::env(SPARE_TEST_FAULTS)] && $::env(SPARE_TEST_FAULTS)} {
  set spares [spares]
  set flop [dict get $spares 0 flop]
  set nand [dict get $spares 0 nand]
  set buffer [dict get $spares 0 buf]
  set inverter [dict get $spares 0 inv]
  set tie_net [[[dict get $spares 0 tie] getFirstOutput] getNet]
  set chain_net [$block findNet scan_in_buffered_0]
  set area [lindex $blocked 0]
  lassign [$nand getLocation] nand_x nand_y
  set vdd [$inverter findITerm VDD]
  set vdd_net [$vdd getNet]
  set faults [list \
    on_chain tied \
      {$tie_net setDoNotTouch 0; [$flop findITerm SI] connect $chain_net} \
      {[$flop findITerm SI] connect $tie_net; $tie_net setDoNotTouch 1} \
    unused used \
      {lappend used [$nand getName]} \
      {set used [lrange $used 0 end-1]} \
    listed chains \
      {lappend chained [$flop getName]} \
      {set chained [lrange $chained 0 end-1]} \
    blocked placement \
      {$nand setLocation [$area xCenter] [$area yCenter]} \
      {$nand setLocation $nand_x $nand_y} \
    touchable dont_touch \
      {$buffer setDoNotTouch 0} \
      {$buffer setDoNotTouch 1} \
    unpowered power \
      {$inverter setDoNotTouch 0; $vdd disconnect} \
      {$vdd connect $vdd_net; $inverter setDoNotTouch 1} \
    removed counts \
      {[$block findNet spare_1_low] setDoNotTouch 0; [dict get $spares 1 inv] setDoNotTouch 0
        odb::dbInst_destroy [dict get $spares 1 inv]} \
      {}]
  foreach {fault check plant undo} $faults {
    eval $plant
    if {[test_$check]} {
      puts "FAIL fault $fault was not caught by $check"
      incr failures
    } else {
      puts "PASS fault $fault caught by $check"
    }
    eval $undo
  }

  # the whole crowd in one quarter
  dict for {group members} $spares {
    if {$group != 1} {
      [dict get $members flop] setLocation [$core xMin] [$core yMin]
    }
  }
  if {[test_spread]} {
    puts "FAIL fault crowded was not caught by spread"
    incr failures
  } else {
    puts "PASS fault crowded caught by spread"
  }
}

puts "spare_test: [expr {$failures ? "FAIL" : "PASS"}], $failures failures on $::env(SPARE_TEST_DB)"
if {$failures} {
  exit 1
}
