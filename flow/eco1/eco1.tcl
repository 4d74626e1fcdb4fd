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

# the registers other than this one that a gate reaches through buffers
proc shared_loads {gate register} {
  set found {}
  foreach net [buffered_nets [[$gate findITerm Y] getNet]] {
    foreach term [loads $net] {
      set inst [$term getInst]
      if {![is_buffer $inst] && $inst ne $register} {
        lappend found $inst
      }
    }
  }
  return $found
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
      set bit_term [lindex [lsearch -all -inline -not -exact [list [$gate findITerm A] [$gate findITerm B]] $reset_term] 0]
      lappend bits [dict create label $label name $name register $register gate $gate form $form d_term $d_term \
        shared [shared_loads $gate $register] bit_term $bit_term reset_net [$reset_term getNet] \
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
  foreach inst [dict get $bit shared] {
    puts [format "eco before %-44s setup %7.1f hold %7.1f, shares the gate of %s" [$inst getName] \
      [setup_slack [$inst findITerm D]] [hold_slack [$inst findITerm D]] [dict get $bit label]]
  }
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

# Synthesis shares each request bit's gate with the group alignment's request register, which
# must keep reading the ungated bit. Two forms keep it so, each from a spare NAND2 and inverter:
#   branch  the gate stays, and AND2(gate output, locked) goes in front of the output register
#   keep    the gate takes its form above, and the group alignment's register gets its own
#           AND2(reset, bit) from the gate's former inputs
# There are fewer pairs near the output stage than shared gates, so the registers are served
# least estimated slack first, each with its better form and pair.
proc exclusive_cuts {register net} {
  set exclusive {}
  foreach cut [lreverse [path_to $register $net]] {
    lappend exclusive $cut
    if {[llength [loads [lindex $cut 0]]] > 1} {
      break
    }
  }
  return $exclusive
}

# each form's best pair: estimated slack, group, cut and the leg from the pair to the cut
proc branch_option {bit} {
  set d_term [dict get $bit d_term]
  set best {}
  foreach group $::pairs {
    set key [dict get $bit label],$group
    if {![dict exists $::locked_estimates $key]} {
      continue
    }
    set place [center [$::block findInst spare_${group}_nand]]
    foreach cut [exclusive_cuts [dict get $bit register] [[[dict get $bit gate] findITerm Y] getNet]] {
      lassign $cut net term
      set from [center [[driver $net] getInst]]
      set to [center [$term getInst]]
      set signal [expr {[arrival $term] + [stretch [distance $from $place]] - [stretch [distance $from $to]]}]
      set leg [distance $place $to]
      set estimate [expr {max($signal, [dict get $::locked_estimates $key]) + 50 + [stretch $leg] + [arrival $d_term] - [arrival $term]}]
      set slack [expr {[dict get $bit slack] - ($estimate - [arrival $d_term])}]
      if {$best eq "" || $slack > [lindex $best 0]} {
        set best [list $slack $group $cut $leg]
      }
    }
  }
  return $best
}

# new wire to a net, from its nearest pin
proc nearest_pin {net place} {
  set nearest {}
  foreach term [$net getITerms] {
    set length [distance [center [$term getInst]] $place]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

# The bit of a kept register comes from the gate's own bit net, within 60 um of its pins unless
# no pair is left that near, since 100 um more on a bit net took its slew to 345 ps against the
# limit of 320 (record 026, trial 4).
proc keep_option {bit register reach_limit} {
  set d_term [$register findITerm D]
  set bit_net [dict get $bit keep_bit_net]
  set bit_arrival [arrival [driver $bit_net]]
  set best {}
  foreach group $::pairs {
    set place [center [$::block findInst spare_${group}_nand]]
    set reach [nearest_pin $bit_net $place]
    if {$reach > $reach_limit} {
      continue
    }
    set reset [reset_tap $place]
    if {$reset eq ""} {
      continue
    }
    set inputs [expr {max($bit_arrival + [stretch [distance [center [dict get $bit gate]] $place]], [lindex $reset 0])}]
    foreach cut [exclusive_cuts $register [[[dict get $bit gate] findITerm Y] getNet]] {
      lassign $cut net term
      set leg [distance $place [center [$term getInst]]]
      set estimate [expr {$inputs + 50 + [stretch $leg] + [arrival $d_term] - [arrival $term]}]
      set slack [expr {[setup_slack $d_term] - ($estimate - [arrival $d_term])}]
      if {$best eq "" || $slack > [lindex $best 0]} {
        set best [list $slack $group $cut $leg [lindex $reset 1]]
      }
    }
  }
  return $best
}

proc dict_count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# The reset for a kept register comes from a leaf of the reset tree that feeds none of the gates
# above, since the changed registers' paths start at the tree's far end and any load on their
# own leaves or the nets before them slows them (record 026, trials 2 and 3). Each kept register
# already on a leaf counts 20 ps against it.
proc reset_tap {place} {
  set best {}
  foreach tap $::reset_taps {
    lassign $tap net spot time
    set length [distance $spot $place]
    if {$length > $::tap_limit} {
      continue
    }
    set total [expr {$time + [stretch $length] + 20 * [dict_count $::reset_uses $net]}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $net]
    }
  }
  return $best
}

# a chain from the locked net, whose first leg may take up to 100 um where no buffer is left
proc reach_locked {bit place keep} {
  set found [quickest_chain [net_taps [dict get $bit locked_nets]] $place $keep]
  if {$found eq ""} {
    set ::tap_limit 100
    set found [quickest_chain [net_taps [dict get $bit locked_nets]] $place $keep]
    set ::tap_limit 50
  }
  return $found
}

# the locked net's estimated arrival at each pair near a shared gate's output register
set locked_estimates [dict create]
set waiting {}
for {set index 0} {$index < [llength $plan]} {incr index} {
  set bit [lindex $plan $index]
  if {![llength [dict get $bit shared]]} {
    continue
  }
  if {[llength [dict get $bit shared]] != 1} {
    error "eco: the gate of [dict get $bit label] feeds [llength [dict get $bit shared]] other registers"
  }
  dict set bit keep_bit_net [expr {[dict get $bit form] eq "bit" ? [lindex [dict get $bit cut] 0] : [[dict get $bit bit_term] getNet]}]
  lset plan $index $bit
  lappend waiting $index
  if {[dict get $bit form] ne "reset"} {
    continue
  }
  foreach group $pairs {
    set place [center [$block findInst spare_${group}_nand]]
    if {[distance $place [center [dict get $bit register]]] > 120} {
      continue
    }
    set found [reach_locked $bit $place 0]
    if {$found ne ""} {
      dict set locked_estimates [dict get $bit label],$group [lindex $found 0]
    }
  }
}

# leaves of the reset tree in the polarity of the gates' reset input, near the output stage
set gate_insts {}
foreach bit $plan {
  lappend gate_insts [dict get $bit gate]
  if {[dict exists $bit group]} {
    lappend gate_insts [$block findInst spare_[dict get $bit group]_nand]
  }
}
foreach port {0 1 2 3} {
  foreach lane {0 1 2 3} {
    lappend gate_insts [gate_before [$block findInst "u_output_p${port}_l${lane}.txs_locked_q\$_SDFF_PP0_"]]
  }
}
lassign [root_of [dict get [lindex $plan 0] reset_net]] root polarity
set reset_taps {}
set nets [list [list $root 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  set leaf 1
  set near {}
  set feeds_gate 0
  foreach term [loads $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      set leaf 0
      lappend nets [list [[output_term $inst] getNet] [expr {[string match {INV*} $master] ? !$inverted : $inverted}]]
    } elseif {$inst in $gate_insts} {
      set feeds_gate 1
    } elseif {[distance [center $inst] [center [dict get [lindex $plan 0] register]]] < 150} {
      lappend near [list $net [center $inst] [arrival $term]]
    }
  }
  if {$leaf && !$feeds_gate && $inverted == $polarity} {
    set reset_taps [concat $reset_taps $near]
  }
}
puts "eco reset taps: [llength $reset_taps] pins on leaves of the reset tree"

set restore_plan {}
set reset_uses [dict create]
while {[llength $waiting]} {
  set worst {}
  foreach index $waiting {
    set bit [lindex $plan $index]
    set register [lindex [dict get $bit shared] 0]
    set options {}
    if {[dict get $bit form] eq "reset"} {
      set option [branch_option $bit]
      if {$option ne ""} {
        lappend options [linsert $option 0 branch]
      }
    }
    set option [keep_option $bit $register [expr {2 * $pair_limit}]]
    if {$option eq "" && ![llength $options]} {
      set option [keep_option $bit $register 100]
    }
    if {$option ne ""} {
      lappend options [linsert $option 0 keep]
    }
    if {![llength $options]} {
      error "eco: no pair left for [dict get $bit label], whose gate is shared"
    }
    set option [lindex [lsort -real -decreasing -index 1 $options] 0]
    if {$worst eq "" || [lindex $option 1] < [lindex $worst 2]} {
      set worst [linsert $option 0 $index]
    }
  }
  lassign $worst index form slack group cut leg reset_net
  set bit [lindex $plan $index]
  set label [dict get $bit label]
  set register [lindex [dict get $bit shared] 0]
  set nand [$block findInst spare_${group}_nand]
  if {$form eq "branch"} {
    set found [reach_locked $bit [center $nand] 1]
    if {$found eq ""} {
      # its buffers went to other chains meanwhile
      dict unset locked_estimates $label,$group
      continue
    }
  }
  set waiting [lsearch -all -inline -not -exact $waiting $index]
  set pairs [lsearch -all -inline -not -exact $pairs $group]
  set repeater {}
  set buffer [$block findInst spare_${group}_buf]
  if {$leg > $pair_limit && $buffer in $buffers} {
    set repeater $buffer
    set buffers [lsearch -all -inline -not -exact $buffers $buffer]
  }
  if {$form eq "branch"} {
    lassign $found total source chain
    dict set bit form branch
    dict set bit group $group
    dict set bit cut $cut
    dict set bit source $source
    dict set bit chain [lmap step $chain {lindex $step 0}]
    dict set bit repeater $repeater
    lset plan $index $bit
    puts [format "eco plan %-26s branch: pair %d in %s before %s/%s, %.1f um on%s, locked from %s through %d buffers %s, slack %.0f ps estimated" \
      $label $group [[lindex $cut 0] getName] [[[lindex $cut 1] getInst] getName] [[[lindex $cut 1] getMTerm] getName] \
      $leg [expr {$repeater eq "" ? "" : " through [$repeater getName]"}] [source_name $source] [llength $chain] \
      [lmap b [dict get $bit chain] {$b getName}] $slack]
  } else {
    dict incr reset_uses $reset_net
    lappend restore_plan [dict create label $label group $group cut $cut repeater $repeater \
      bit_net [dict get $bit keep_bit_net] reset_net $reset_net]
    puts [format "eco plan %-26s keep: %s from pair %d, bit from %s %.1f um, reset from %s, in %s before %s/%s, %.1f um on%s, slack %.0f ps estimated" \
      $label [$register getName] $group [[dict get $bit keep_bit_net] getName] [nearest_pin [dict get $bit keep_bit_net] [center $nand]] \
      [$reset_net getName] [[lindex $cut 0] getName] [[[lindex $cut 1] getInst] getName] \
      [[[lindex $cut 1] getMTerm] getName] $leg [expr {$repeater eq "" ? "" : " through [$repeater getName]"}] $slack]
  }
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
    branch {
      lassign [dict get $bit cut] net term
      set locked [build_chain $label [dict get $bit source] [dict get $bit chain]]
      pair $label [dict get $bit group] $net $locked $term
      set repeater [dict get $bit repeater]
      if {$repeater ne ""} {
        take $repeater
        [$repeater findITerm A] connect [$term getNet]
        set out [new_net eco1_${label}_r]
        [$repeater findITerm Y] connect $out
        $repeater setDoNotTouch 1
        move $term $out
      }
    }
  }
}

foreach restore $restore_plan {
  set label [dict get $restore label]_keep
  lassign [dict get $restore cut] net term
  pair $label [dict get $restore group] [dict get $restore bit_net] [dict get $restore reset_net] $term
  set repeater [dict get $restore repeater]
  if {$repeater ne ""} {
    take $repeater
    [$repeater findITerm A] connect [$term getNet]
    set out [new_net eco1_${label}_r]
    [$repeater findITerm Y] connect $out
    $repeater setDoNotTouch 1
    move $term $out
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
