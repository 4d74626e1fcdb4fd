source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]

# settings
# Buffers stand at most 100 um apart, and a net of the released top takes at most 50 um of new
# wire, since more slowed the locked registers' own paths by up to 54 ps (record 022).
set step 100
set tap_limit 50
set pair_limit 30

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

# the net and every net reached from it through buffers
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [loads [lindex $nets $index]] {
      set inst [$term getInst]
      if {[is_buffer $inst]} {
        set out [[output_term $inst] getNet]
        if {$out ne "NULL" && $out ni $nets} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc unbuffered {net} {
  while {1} {
    set term [driver $net]
    if {$term eq "NULL" || ![is_buffer [$term getInst]]} {
      return $net
    }
    set net [[[$term getInst] findITerm A] getNet]
  }
}

# the net behind buffers and inverters, and whether an odd number of inverters stand between
proc root_of {net} {
  set inverted 0
  while {1} {
    set term [driver $net]
    if {$term eq "NULL"} {
      return [list $net $inverted]
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match {BUF*} $master]} {
      set net [[[$term getInst] findITerm A] getNet]
    } elseif {[string match {INV*} $master]} {
      set net [[[$term getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $net $inverted]
    }
  }
}

proc pin_of {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc arrival {term} {
  set value [get_property [pin_of $term] arrival_max]
  return [expr {$value eq "" ? 0 : $value}]
}

proc setup_slack {term} {
  set paths [find_timing_paths -to [pin_of $term] -path_delay max]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

proc hold_slack {term} {
  set paths [find_timing_paths -to [pin_of $term] -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

# the nets and loads from a net through buffers to a gate
proc path_to {gate net} {
  foreach term [loads $net] {
    set inst [$term getInst]
    if {$inst eq $gate} {
      return [list [list $net $term]]
    }
    if {[is_buffer $inst]} {
      set rest [path_to $gate [[output_term $inst] getNet]]
      if {[llength $rest]} {
        return [linsert $rest 0 [list $net $term]]
      }
    }
  }
  return {}
}

proc gate_before {register} {
  set term [driver [unbuffered [[$register findITerm D] getNet]]]
  if {$term eq "NULL" || ![string match {AND2x*} [[[$term getInst] getMaster] getName]]} {
    error "eco: [$register getName] has no AND2 in front of it"
  }
  return [$term getInst]
}

# the gate input that does not carry the signal
proc other_input {gate signal_nets} {
  set found {}
  foreach pin {A B} {
    set term [$gate findITerm $pin]
    if {[$term getNet] ni $signal_nets} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$gate getName] has [llength $found] inputs apart from its signal"
  }
  return [lindex $found 0]
}

# the changed bits
# Synthesis of release 1.1 gives each request and acknowledge register D = AND2(not reset, bit),
# behind buffers, and each locked register D = AND2(not reset, locked) = X. Synthesis of the
# patched RTL gives the first D = AND2(X, bit). Three equal forms are built from spare cells:
#   reset   the bit's gate reads X in place of the reset, X carried there through spare buffers
#   bit     the bit is cut where it runs beside the lane's locked net, and a spare NAND2 and
#           inverter put AND2(bit, locked) into the cut
#   local   a spare NAND2 and inverter beside the bit's gate make AND2(not reset, locked) from the
#           gate's own reset net and the locked net, carried there through spare buffers
# X stands beside the partition's pins and reads the far end of the reset tree, so for some bits
# the reset form reaches the gate too late. Those bits are named in gating.txt with the form that
# met timing in the trial runs of record 022.
set forms [dict create]
set channel [open $::env(ECO_FORMS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 1] ni {bit local}} {
    error "eco: unparsed line in $::env(ECO_FORMS): $line"
  }
  dict set forms [lindex $line 0] [lindex $line 1]
}
close $channel

set bits {}
foreach port {0 1 2 3} {
  set partition [$block findInst u_port$port]
  foreach lane {0 1 2 3} {
    set locked_nets [buffered_nets [[$partition findITerm txs_l${lane}_locked] getNet]]
    set locked_register [$block findInst "u_output_p${port}_l${lane}.txs_locked_q\$_SDFF_PP0_"]
    set locked_gate [gate_before $locked_register]
    set reset_root [root_of [[other_input $locked_gate $locked_nets] getNet]]
    foreach kind {request acknowledge} {
      set label p${port}_l${lane}_$kind
      set name "u_output_p${port}_l${lane}.txs_${kind}_q\$_SDFF_PP0_"
      set register [$block findInst $name]
      set gate [gate_before $register]
      set bit_nets [buffered_nets [[$partition findITerm txs_l${lane}_$kind] getNet]]
      set reset_term [other_input $gate $bit_nets]
      if {[root_of [$reset_term getNet]] ne $reset_root} {
        error "eco: the reset of [$gate getName] and of [$locked_gate getName] come from different nets"
      }
      set form [expr {[dict exists $forms $label] ? [dict get $forms $label] : "reset"}]
      dict unset forms $label
      set d_term [$register findITerm D]
      lappend bits [dict create label $label name $name register $register gate $gate form $form \
        reset_term $reset_term bit_nets $bit_nets bit_pin [[$partition findITerm txs_l${lane}_$kind] getNet] \
        locked_nets [expr {[llength $locked_nets] > 1 ? [lrange $locked_nets 1 end] : $locked_nets}] x_nets [buffered_nets [[$locked_gate findITerm Y] getNet]] \
        slack [setup_slack $d_term] hold [hold_slack $d_term]]
    }
  }
}
if {[dict size $forms]} {
  error "eco: $::env(ECO_FORMS) names bits that do not exist: [dict keys $forms]"
}
foreach bit $bits {
  puts [format "eco before %-44s setup %7.1f hold %7.1f" [dict get $bit name] [dict get $bit slack] [dict get $bit hold]]
}

# free spares
set buffers {}
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(buf|nand)$} [$inst getName] -> group kind]} {
    continue
  }
  set tie [$block findNet spare_${group}_low]
  if {$kind eq "buf"} {
    lappend buffers $inst
  } else {
    lappend pairs $group
  }
}

# A stretch of L um is taken to cost 25 + 0.3 L + 0.008 L^2 ps at the slow corner (a spare BUFx2
# on the upper layers). Each chain starts at any pin of its source nets, at that pin's arrival from
# the released parasitics, or at a buffer that the lane already took.
proc stretch {length} {
  return [expr {25 + 0.3 * $length + 0.008 * $length * $length}]
}

proc quickest_chain {taps to {keep 1}} {
  set cost [dict create]
  set previous [dict create]
  set places [dict create]
  foreach tap $taps {
    lassign $tap node place time
    dict set cost $node $time
    dict set previous $node {}
    dict set places $node $place
  }
  foreach buffer $::buffers {
    dict set places $buffer [center $buffer]
  }
  set open [dict keys $cost]
  set done {}
  set best {}
  while {[llength $open]} {
    set node [lindex [lsort -real -index 1 [lmap n $open {list $n [dict get $cost $n]}]] 0 0]
    set open [lsearch -all -inline -not -exact $open $node]
    lappend done $node
    set here [dict get $places $node]
    set limit [expr {[string match spare_* [$node getName]] ? $::step : $::tap_limit}]
    set length [distance $here $to]
    set total [expr {[dict get $cost $node] + [stretch $length]}]
    if {$length <= $limit && ($best eq "" || $total < [lindex $best 0])} {
      set best [list $total $node]
    }
    foreach buffer $::buffers {
      if {$buffer in $done} {
        continue
      }
      set length [distance $here [dict get $places $buffer]]
      if {$length > $limit} {
        continue
      }
      set value [expr {[dict get $cost $node] + [stretch $length]}]
      if {![dict exists $cost $buffer] || $value < [dict get $cost $buffer]} {
        dict set cost $buffer $value
        dict set previous $buffer $node
        if {$buffer ni $open} {
          lappend open $buffer
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best total node
  set chain {}
  while {[dict get $previous $node] ne ""} {
    set chain [linsert $chain 0 [list $node [dict get $cost $node]]]
    set node [dict get $previous $node]
  }
  if {$keep} {
    foreach step $chain {
      set ::buffers [lsearch -all -inline -not -exact $::buffers [lindex $step 0]]
    }
  }
  return [list $total $node $chain]
}

proc net_taps {nets} {
  set taps {}
  foreach net $nets {
    foreach term [loads $net] {
      lappend taps [list $term [center [$term getInst]] [arrival $term]]
    }
  }
  return $taps
}

proc source_name {node} {
  return [expr {[string match spare_* [$node getName]] ? [$node getName] : [[$node getNet] getName]}]
}

# Bits are planned in the order of their slack, least first, the local and bit forms ahead of the
# reset form, since they take the NAND2 and inverter pairs.
set order {}
foreach first {1 0} {
  set group {}
  foreach bit $bits {
    if {([dict get $bit form] ne "reset") == $first} {
      lappend group [list [dict get $bit slack] $bit]
    }
  }
  foreach entry [lsort -real -index 0 $group] {
    lappend order [lindex $entry 1]
  }
}

set lane_taps [dict create]
set plan {}
foreach bit $order {
  set label [dict get $bit label]
  set lane [join [lrange [split $label _] 0 1] _]
  set gate [dict get $bit gate]
  switch [dict get $bit form] {
    reset {
      if {![dict exists $lane_taps $lane]} {
        dict set lane_taps $lane [net_taps [dict get $bit x_nets]]
      }
      set found [quickest_chain [dict get $lane_taps $lane] [center $gate]]
      if {$found eq ""} {
        error "eco: no chain reaches [$gate getName] for $label"
      }
      lassign $found total source chain
      foreach step $chain {
        dict lappend lane_taps $lane [list [lindex $step 0] [center [lindex $step 0]] [lindex $step 1]]
      }
      dict set bit source $source
      dict set bit chain [lmap step $chain {lindex $step 0}]
      puts [format "eco plan %-26s reset: %s/%s from %s through %d buffers %s, arrival %.0f ps, the bit's %.0f ps" \
        $label [$gate getName] [[[dict get $bit reset_term] getMTerm] getName] [source_name $source] \
        [llength $chain] [lmap b [dict get $bit chain] {$b getName}] $total [arrival [other_input $gate [list [[dict get $bit reset_term] getNet]]]]]
    }
    local {
      # the pair that brings the locked net soonest to the gate, the pair itself counted at 50 ps
      set best {}
      foreach group $pairs {
        set place [center [$block findInst spare_${group}_nand]]
        set gap [distance $place [center $gate]]
        if {$gap > 2 * $pair_limit} {
          continue
        }
        set found [quickest_chain [net_taps [dict get $bit locked_nets]] $place 0]
        if {$found ne ""} {
          set total [expr {[lindex $found 0] + 50 + [stretch $gap]}]
          if {$best eq "" || $total < [lindex $best 0]} {
            set best [list $total $group $gap]
          }
        }
      }
      if {$best eq ""} {
        error "eco: no pair within reach for $label"
      }
      lassign $best - group gap
      set pairs [lsearch -all -inline -not -exact $pairs $group]
      set nand [$block findInst spare_${group}_nand]
      lassign [quickest_chain [net_taps [dict get $bit locked_nets]] [center $nand]] total source chain
      dict set bit group $group
      dict set bit source $source
      dict set bit chain [lmap step $chain {lindex $step 0}]
      puts [format "eco plan %-26s local: pair %d %.1f um from %s, locked from %s through %d buffers %s, arrival %.0f ps" \
        $label $group $gap [$gate getName] [source_name $source] [llength $chain] [lmap b [dict get $bit chain] {$b getName}] $total]
    }
    bit {
      # cuts whose later nets up to the register each have a single load, so that the gated bit
      # feeds this register alone
      set cuts [path_to $gate [dict get $bit bit_pin]]
      set exclusive {}
      foreach cut [lreverse $cuts] {
        lappend exclusive $cut
        if {[llength [loads [lindex $cut 0]]] > 1} {
          break
        }
      }
      set best {}
      foreach group $pairs {
        set place [center [$block findInst spare_${group}_nand]]
        foreach cut $exclusive {
          lassign $cut net term
          if {[driver $net] eq "NULL"} {
            continue
          }
          set from [center [[driver $net] getInst]]
          set to [center [$term getInst]]
          set detour [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
          foreach tap [net_taps [dict get $bit locked_nets]] {
            set reach [distance [lindex $tap 1] $place]
            if {$reach > $tap_limit || $detour > 2 * $pair_limit} {
              continue
            }
            set cost [expr {$detour + $reach}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $group $cut [lindex $tap 0] $detour $reach]
            }
          }
        }
      }
      if {$best eq ""} {
        error "eco: no pair, cut and locked pin within reach for $label"
      }
      lassign $best cost group cut source detour reach
      set pairs [lsearch -all -inline -not -exact $pairs $group]
      dict set bit group $group
      dict set bit cut $cut
      dict set bit source $source
      puts [format "eco plan %-26s bit: pair %d in %s before %s/%s, detour %.1f um, locked from %s %.1f um" \
        $label $group [[lindex $cut 0] getName] [[[lindex $cut 1] getInst] getName] \
        [[[lindex $cut 1] getMTerm] getName] $detour [source_name $source] $reach]
    }
  }
  lappend plan $bit
}
if {$plan_only} {
  exit
}

# rewiring
global_route -start_incremental
set touched {}
set used {}
set outputs [dict create]

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# a spare's inputs come off its tie, which stays on its other cells
proc take {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  set tie [$::block findNet spare_${group}_low]
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      $term disconnect
    }
  }
  $tie setDoNotTouch 1
  touch $tie
  lappend ::used [$inst getName]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc source_net {node} {
  if {[string match spare_* [$node getName]]} {
    return [dict get $::outputs $node]
  }
  return [$node getNet]
}

proc build_chain {label source chain} {
  set net [source_net $source]
  touch $net
  foreach buffer $chain {
    take $buffer
    [$buffer findITerm A] connect $net
    set net [new_net eco1_${label}_[llength [dict keys $::outputs]]]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    dict set ::outputs $buffer $net
  }
  return $net
}

proc move {term net} {
  touch [$term getNet]
  $term disconnect
  $term connect $net
}

proc pair {label group first second load} {
  set nand [$::block findInst spare_${group}_nand]
  set inverter [$::block findInst spare_${group}_inv]
  take $nand
  take $inverter
  set inner [new_net eco1_${label}_n]
  set outer [new_net eco1_${label}_x]
  [$nand findITerm A] connect $first
  [$nand findITerm B] connect $second
  [$nand findITerm Y] connect $inner
  [$inverter findITerm A] connect $inner
  [$inverter findITerm Y] connect $outer
  $nand setDoNotTouch 1
  $inverter setDoNotTouch 1
  touch $first
  touch $second
  move $load $outer
}

foreach bit $plan {
  set label [dict get $bit label]
  switch [dict get $bit form] {
    reset {
      move [dict get $bit reset_term] [build_chain $label [dict get $bit source] [dict get $bit chain]]
    }
    local {
      set locked [build_chain $label [dict get $bit source] [dict get $bit chain]]
      pair $label [dict get $bit group] $locked [[dict get $bit reset_term] getNet] [dict get $bit reset_term]
    }
    bit {
      lassign [dict get $bit cut] net term
      pair $label [dict get $bit group] [[dict get $bit source] getNet] $net $term
    }
  }
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco used [llength $used] spare cells: $used"
puts "eco touched [llength $touched] nets: [lmap net $touched {$net getName}]"
set channel [open $::env(RESULTS_DIR)/eco1_spares.txt w]
puts $channel [join $used \n]
close $channel
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
