set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set failures {}

proc verdict {name passed detail} {
  global failures
  puts [format "%s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failures $name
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

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# object queries of the constraints that find nothing
# Each query is wrapped for the reading of the constraints alone, and -quiet marks a query whose
# empty answer is expected.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%1$s [lindex $args end]"
    }
    return $found
  } $query]
}
set ::clock_tree_built 1
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
verdict constraints [expr {!$read_error && ![llength $unmatched]}] \
  [expr {$read_error ? "reading stopped: $message" : "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"}]

set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set parasitics [file rootname $::env(CHECK_DB)].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# endpoints without a constraint, in the modes alone
# The timer lists an endpoint that only a bound from an unclocked input reaches, such as a reset
# pin into a synchronizer, so each listed pin is looked up once more.
if {$mode ne "flow"} {
  set report $::env(REPORTS_DIR)/check_flow_$mode.setup
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set loose {}
  set warnings {}
  # the spare flops' clocks are tied low on purpose and counted apart
  set spare_clocks 0
  foreach line $lines {
    if {[regexp {^\s+(spare_\d+_flop/CLK)$} $line]} {
      incr spare_clocks
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        set pins [get_ports -quiet $name]
      }
      if {![llength $pins] || ![llength [find_timing_paths -to $pins -path_delay max]]} {
        lappend loose $name
      }
    } elseif {[regexp {^Warning: (.*)} $line -> text] && ![string match *unconstrained* $text]} {
      lappend warnings $text
    }
  }
  set warnings [lmap text $warnings {
    expr {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $text -> count] && $count == $spare_clocks ? [continue] : $text}
  }]
  verdict unconstrained [expr {![llength $loose] && ![llength $warnings]}] \
    "[llength $loose] endpoints without a constraint [lrange $loose 0 3] [lrange $warnings 0 2], $spare_clocks spare flop clocks tied low"
}

# macros and cells placed legally
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {!$illegal}] [expr {$illegal ? $message : "legal"}]

# supply pins and signal nets
set open_supplies {}
set unrouted {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict supplies [expr {![llength $open_supplies]}] "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 4]"
set opens [check_wiring]
verdict routing [expr {![llength $unrouted] && $opens == 0}] \
  "[llength $unrouted] nets without wiring [lrange $unrouted 0 4], $opens faults in the wiring"

# the router's own violations
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
  verdict drc [expr {$violations == 0}] "$violations violations in [file tail $drc_report]"
} else {
  verdict drc 0 "no report $drc_report"
}

# slack at each corner, unless the open items list the miss
# The flow's own constraints steer placement, the tree and the repairs up to global routing, with
# bounds of their own at some partition pins; the routed-layout repair then times each mode's own
# constraints, and the routed layout is judged in those and, across the hierarchy, by flat timing.
# In the flow's own constraints the slack is therefore printed as a figure and not judged.
foreach corner $::env(CORNERS) {
  foreach {check option} {setup -max hold -min} {
    set paths [find_timing_paths -path_delay [string range $option 1 end] -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      verdict $check 0 "no timed path at $corner"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$mode eq "flow"} {
      puts [format "NOTE %-12s %.1f ps at %s in the flow's own constraints, not judged" $check $slack $corner]
      continue
    }
    set key $level/$mode/$check
    set listed [expr {$slack < 0 && $key in $pending}]
    verdict $check [expr {$slack >= 0 || $listed}] \
      [format "%.1f ps at %s%s" $slack $corner [expr {$listed ? ", listed as $key" : ""}]]
  }
}

puts "check_flow: [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $mode, failed: [join $failures {, }]"
if {[llength $failures]} {
  exit 1
}
