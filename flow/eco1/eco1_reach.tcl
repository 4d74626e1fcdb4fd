source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(REACH_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# the registers that a cell's output reaches through combinational cells
proc registers_after {inst} {
  set found {}
  set seen [list $inst]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach term [$cell getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {$next in $seen} {
          continue
        }
        lappend seen $next
        if {[[$next getMaster] isSequential]} {
          lappend found $next
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set channel [open $::env(REACH_SPARES)]
set spares [split [string trim [read $channel]] \n]
close $channel
set out [open $::env(REACH_OUT) w]
set longest [dict create]
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco reach: no cell $name"
  }
  set kind [[$inst getMaster] getName]
  set registers [registers_after $inst]
  if {![llength $registers]} {
    error "eco reach: $name reaches no register"
  }
  set far 0
  foreach register $registers {
    set far [expr {max($far, [distance [center $inst] [center $register]])}]
  }
  puts $out [format "%-16s %-22s %7.1f %s" $name $kind $far [join [lmap r $registers {$r getName}]]]
  if {![dict exists $longest $kind] || $far > [lindex [dict get $longest $kind] 0]} {
    dict set longest $kind [list $far $name]
  }
}
close $out
dict for {kind entry} $longest {
  puts [format "eco reach: %s farthest %.1f um from its register (%s)" $kind {*}$entry]
}
puts "eco reach: [llength $spares] spare cells"
