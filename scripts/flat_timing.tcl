set level ohp_top
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set stem $out/${mode}_$corner
set failures {}
set rows {}

proc write_file {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# open items of the project's own checks, keys without a colon
set pending {}
set channel [open $::env(FLAT_PENDING)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[regexp {^(\S+)} $line -> key] && [string first : $key] < 0} {
    lappend pending $key
  }
}

# one summary row and one verdict for each item
proc verdict {item clock figure limit passed key detail} {
  global failures rows pending mode corner
  set listed [expr {!$passed && $key in $pending}]
  set word [expr {$passed ? "PASS" : ($listed ? "LISTED" : "FAIL")}]
  if {$listed} {
    append detail ", listed as $key"
  }
  set row [format "%-12s %-7s %-14s %-12s %10s %8s  %-6s %s" $mode $corner $item $clock $figure $limit $word $detail]
  puts $row
  lappend rows $row
  if {$word eq "FAIL"} {
    lappend failures "$item[expr {$clock eq "-" ? "" : " $clock"}]"
  }
  return $word
}

proc finish {} {
  global failures rows stem level mode corner
  write_file $stem.rows [join $rows \n]\n
  puts "flat_timing: [expr {[llength $failures] ? "FAIL" : "PASS"}] $level $mode $corner, failed: [join $failures {, }]"
  exit [expr {[llength $failures] > 0}]
}

proc stop {message} {
  verdict inputs - - - 0 - $message
  finish
}

# inputs
# Every input is read here, so that a missing or unreadable file stops the run with a failure.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date
  }
}
lappend libraries $kit/fakeram_256x64.lib
set netlists [list $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST)]
set parasitics [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PORT_SPEF)]
set wrapper $::env(FLAT_SDC)
set flat_constraints $::env(FLAT_CONSTRAINTS)
set flat_mode $mode
set flat_reference $::env(FLAT_REFERENCE_SDC)
set reference_text [expr {[file readable $flat_reference] ? [read [open $flat_reference]] : ""}]
foreach file [concat $libraries $netlists $parasitics [list $wrapper $flat_reference]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes ohp_top]
} message]} {
  stop "inputs not read: [string trim $message]"
}
if {!$linked} {
  stop "netlists do not link, a cell is in no library"
}

# four partitions, each linked through its own netlist
set partitions {}
foreach port {0 1 2 3} {
  set instance [get_cells -quiet u_port$port]
  if {![llength $instance] || ![get_property $instance is_hierarchical] || ![llength [get_cells -quiet u_port$port/*]]} {
    stop "u_port$port is not linked through the partition's netlist"
  }
  lappend partitions u_port$port
}
set leaves [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

if {[catch {
  read_spef [lindex $parasitics 0]
  foreach instance $partitions {
    read_spef -path $instance [lindex $parasitics 1]
  }
} message]} {
  stop "parasitics not read: [string trim $message]"
}

# drivers without parasitics
# The timer's report also lists the full adders' CON outputs, whose nets do carry the wire from
# the file, so a driver counts as bare only if its net has loads and no wire capacitance.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] && [get_property $net wire_capacitance] <= 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 2]"
}
set flagged [regexp -all -line {^\s+\S+$} $annotation]
verdict inputs - - - 1 - \
  "$leaves leaf cells, [llength $partitions] partitions, every loaded net annotated ($flagged adder outputs listed bare by the timer)"

# constraints, with the clock trees built
set ::clock_tree_built 1
if {[catch {read_sdc $wrapper} message]} {
  stop "constraints not read: [string trim $message]"
}
if {![llength [all_clocks]]} {
  stop "constraints define no clock"
}
set_propagated_clock [all_clocks]

# endpoints without a constraint
# The timer also lists an endpoint that only a bound reaches, such as a reset synchronizer's
# input or a chain's first scan input, so each listed pin is looked up once more.
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set loose {}
set warnings {}
# the spare flops' clocks are tied low on purpose and counted apart
set spare_clocks 0
foreach line [split $listing \n] {
  if {[regexp {^\s+((u_port\d/)?spare_\d+_flop/CLK)$} $line]} {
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
verdict constrained - [llength $loose] 0 [expr {![llength $loose] && ![llength $warnings]}] $level/flat/$mode/constrained \
  [string trim "[llength $loose] endpoints without a constraint [lrange $loose 0 3] [lrange $warnings 0 2], $spare_clocks spare flop clocks tied low"]

# slack
# Each endpoint counts once, with its worst slack over the path groups.
proc endpoint_slacks {delay} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set group [$end path_group_name]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack $group]
    }
  }
  return $worst
}

set report {}
append report "flat timing of $level, mode $mode, corner $corner\n"
append report "$leaves leaf cells, partitions [join $partitions {, }] linked from [file tail [lindex $netlists 0]]\n"
append report "inputs:\n"
foreach file [concat $netlists $parasitics [list $wrapper $flat_reference]] {
  append report "  $file\n"
}
append report "\n"
append report [format "%-6s %10s %12s %10s  %s\n" check WNS TNS failing verdict]

set worst_ends {}
foreach {check delay} {setup max hold min} {
  set failing [endpoint_slacks $delay]
  set tns 0.0
  set groups {}
  dict for {pin values} $failing {
    lassign $values slack group
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      dict lappend groups $group $slack
    }
  }
  set count 0
  dict for {group slacks} $groups {
    incr count [llength $slacks]
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
  set key $level/flat/$mode/$check
  set detail [format "%d endpoints, TNS %.1f ps" $count $tns]
  set word [verdict $check - [format "%.1f ps" $wns] 0 [expr {$wns >= 0}] $key $detail]
  append report [format "%-6s %10.1f %12.1f %10d  %s\n" $check $wns $tns $count $word]
  dict for {group slacks} $groups {
    append report [format "  %-24s %10.1f %12.1f %10d\n" $group [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks] [llength $slacks]]
  }

  # worst endpoints of the check
  set ranked [lsort -real -index 1 [lmap {pin values} $failing {list $pin [lindex $values 0]}]]
  foreach pair [lrange $ranked 0 19] {
    append report [format "    %10.1f  %s\n" [lindex $pair 1] [lindex $pair 0]]
  }
  if {[llength $ranked] > 20} {
    append report "    and [expr {[llength $ranked] - 20}] more\n"
  }
  if {![llength $ranked] && [llength $ends]} {
    set ranked [list [list [get_full_name [get_property [lindex $ends 0] endpoint]] $wns]]
  }
  foreach pair [lrange $ranked 0 2] {
    lappend worst_ends $delay [lindex $pair 0]
  }
}

append report "\nworst paths\n"
foreach {delay name} $worst_ends {
  set target [get_pins -quiet $name]
  if {![llength $target]} {
    set target [get_ports $name]
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -to $target -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
  append report $text
}

# each chain output and input in shift, whose hold budgets rest on the reference register
if {$mode eq "scan_shift"} {
  append report "\nchain outputs, worst slack in ps\n"
  append report [format "  %-14s %8s %8s\n" port hold setup]
  set outputs [lsort -dictionary -index 0 [lmap port [get_ports scan_out*] {list [get_full_name $port] $port}]]
  foreach pair $outputs {
    lassign $pair name port
    set slacks {}
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -to $port]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    append report [format "  %-14s %8s %8s\n" $name {*}$slacks]
  }
  append report "\nchain inputs, worst slack in ps\n"
  append report [format "  %-14s %8s %8s\n" port hold setup]
  set inputs [lsort -dictionary -index 0 [lmap port [get_ports scan_in*] {list [get_full_name $port] $port}]]
  foreach pair $inputs {
    lassign $pair name port
    set slacks {}
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -from $port]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    append report [format "  %-14s %8s %8s\n" $name {*}$slacks]
  }
}
write_file $stem.txt $report

# clock arrival at the register clock pins
# For each rising-edge register of a clock (macros and clock gates left out) the early and late
# arrival of the rising edge at its clock pin, with the derates of the constraints. The middle
# of the two is the arrival that the skew and the spread use, as sign-off's mean arrival does.
proc arrivals {clock {memories 0}} {
  set name [get_name $clock]
  set head "($name ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set memory [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
    if {$memory != $memories || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list $early $late [expr {($early + $late) / 2}]]
    }
  }
  return $found
}

# min, max and mean of one field of the arrivals
proc spread {times index} {
  set values [lmap {pin entry} $times {lindex $entry $index}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc subset {times pattern} {
  dict filter $times script {pin entry} {
    regexp $pattern $pin
  }
}

# registers on port paths
# The first register after each input and the last before each output of the top, at whichever
# level it lies, on paths timed against a clock. Bounds and the clock ports themselves are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers {}
set from_inputs [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 4 -unique_paths_to_endpoint]
foreach {side ends} [list input $from_inputs output $to_outputs] {
  foreach end $ends {
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      continue
    }
    if {$side eq "input"} {
      set clock [get_property $end endpoint_clock]
      set pin [get_property $end endpoint_clock_pin]
    } else {
      set clock [get_property $end startpoint_clock]
      set pin ""
      set start [get_property $end startpoint]
      if {![get_property $start is_port]} {
        foreach candidate [get_pins -of_objects [get_property $start instance]] {
          if {[get_property $candidate is_register_clock]} {
            set pin $candidate
          }
        }
      }
    }
    if {$clock eq "" || $pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set clock [get_name $clock]
    set pin [get_full_name $pin]
    set sides $side
    if {[dict exists $port_registers $clock $pin] && [dict get $port_registers $clock $pin] ne $side} {
      set sides both
    }
    dict set port_registers $clock $pin $sides
  }
}

set clocks_report {}
append clocks_report "clock arrival of $level, mode $mode, corner $corner\n"
append clocks_report "Arrival is that of the rising edge at each rising-edge register's clock pin, from the clock's top pin.\n"
append clocks_report "Early and late carry the early and late derates, and mid is their mean. Skew is the largest mid\n"
append clocks_report "minus the smallest, insertion the largest late arrival, and the spread is each port register's\n"
append clocks_report "mid against the mean mid of all the clock's registers.\n\n"

foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  set times [arrivals [get_clocks $clock]]
  if {![dict size $times]} {
    append clocks_report "clock $clock: no register\n\n"
    continue
  }
  lassign [spread $times 0] early_min early_max
  lassign [spread $times 1] late_min late_max
  lassign [spread $times 2] mid_min mid_max mid_mean
  append clocks_report "clock $clock: [dict size $times] registers\n"
  append clocks_report [format "  all registers        early %7.1f..%7.1f  late %7.1f..%7.1f  mid %7.1f..%7.1f  mean %7.1f ps\n" \
    $early_min $early_max $late_min $late_max $mid_min $mid_max $mid_mean]

  # receive clocks: the port's partition domain, with the top's lane input registers
  set slice 0
  if {[regexp {^rx[pl]_p(\d)} $clock -> port]} {
    set domain [subset $times "^(u_port$port/|lane_data_p${port}_)"]
    set others [dict size [dict remove $times {*}[dict keys $domain]]]
    if {[llength [dict keys [subset $domain "^u_port$port/"]]]} {
      set slice 1
      lassign [spread $domain 1] late_low late_high
      lassign [spread $domain 2] low high
      set early_low [lindex [spread $domain 0] 0]
      set top [llength [dict keys [subset $domain "^lane_data_p${port}_"]]]
      append clocks_report [format "  partition domain     %d registers (%d at the top), mid %7.1f..%7.1f, skew %.1f ps" \
        [dict size $domain] $top $low $high [expr {$high - $low}]]
      append clocks_report [format " (late only %.1f, late max minus early min %.1f)\n" \
        [expr {$late_high - $late_low}] [expr {$late_high - $early_low}]]
      append clocks_report "  left out of the domain: $others registers ahead of the slice clock muxes\n"
      verdict rx_p${port}_skew $clock [format "%.1f ps" [expr {$high - $low}]] 60 [expr {$high - $low <= 60}] \
        $level/clocks/rx_p${port}_skew [format "%d registers, mid %.1f to %.1f ps" [dict size $domain] $low $high]
    } else {
      append clocks_report "  reaches no partition register in this mode\n"
    }
  }

  # core across both levels, SRAM clock pins included
  if {$clock eq "core"} {
    set memories [arrivals [get_clocks $clock] 1]
    set core_min $mid_min
    set core_max $mid_max
    if {[dict size $memories]} {
      lassign [spread $memories 2] low high
      set core_min [expr {min($core_min, $low)}]
      set core_max [expr {max($core_max, $high)}]
      append clocks_report [format "  SRAM clock pins      %d, mid %7.1f..%7.1f ps\n" [dict size $memories] $low $high]
    }
    append clocks_report [format "  skew %.1f ps with the SRAM clock pins (registers alone %.1f, late only %.1f, late max minus early min %.1f), %d registers in the partitions\n" \
      [expr {$core_max - $core_min}] [expr {$mid_max - $mid_min}] [expr {$late_max - $late_min}] [expr {$late_max - $early_min}] \
      [llength [dict keys [subset $times {^u_port\d/}]]]]
    verdict core_skew $clock [format "%.1f ps" [expr {$core_max - $core_min}]] 120 [expr {$core_max - $core_min <= 120}] \
      $level/clocks/core_skew [format "%d registers and %d SRAM clock pins, mid %.1f to %.1f ps" [dict size $times] [dict size $memories] $core_min $core_max]
  }

  # insertion from the top pin
  set latest [lindex [lsort -real -decreasing -index 1 [lmap {pin entry} $times {list $pin [lindex $entry 1]}]] 0]
  append clocks_report [format "  insertion %.1f ps at %s\n" [lindex $latest 1] [lindex $latest 0]]
  # The limits hold for the slice clocks and CORE. A receive or lane clock that reaches no slice
  # in this mode clocks only its mux's synchronizer.
  set limit [expr {$slice ? 765 : ($clock eq "core" ? 650 : "")}]
  if {$limit ne ""} {
    verdict insertion $clock [format "%.1f ps" $late_max] $limit [expr {$late_max <= $limit}] \
      $level/clocks/insertion "latest at [lindex $latest 0]"
  }

  # port registers against the clock's mean
  if {[dict exists $port_registers $clock]} {
    set ported {}
    set missing 0
    dict for {pin side} [dict get $port_registers $clock] {
      if {[dict exists $times $pin]} {
        dict set ported $pin [dict get $times $pin]
      } else {
        incr missing
      }
    }
    if {[dict size $ported]} {
      lassign [spread $ported 2] low high mean
      set far [lindex [lsort -real -decreasing -index 1 [lmap {pin entry} $ported \
        {list $pin [expr {abs([lindex $entry 2] - $mid_mean)}]}]] 0]
      set sides [lmap {side words} {input "after an input" output "before an output" both "at both"} {
        format "%d %s" [llength [lsearch -all [dict values [dict get $port_registers $clock]] $side]] $words
      }]
      append clocks_report [format "  port registers       %s, mid %7.1f..%7.1f, mean %7.1f against %7.1f, largest deviation %.1f ps at %s\n" \
        [join $sides {, }] $low $high $mean $mid_mean [lindex $far 1] [lindex $far 0]]

      # the register that the port budgets count from, as the written constraints name it
      set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
      if {[regexp -- $pattern $reference_text -> name]} {
        set found [get_pins -quiet $name]
        if {[llength $found]} {
          set name [get_full_name $found]
        }
        set at [expr {[dict exists $times $name] ? [format "%.1f ps" [lindex [dict get $times $name] 2]] : "no arrival here"}]
        append clocks_report "  port budgets count from $name, mid $at\n"
      } else {
        append clocks_report "  no port budget counts from a register of $clock\n"
      }
      if {$missing} {
        append clocks_report "  $missing port registers without a rising-edge arrival of $clock\n"
      }
      # five sixths of sign-off's window of 5% of the period: 25 ps for the functional clocks, 200 ps for scan
      set window [expr {$clock eq "scan" ? 200 : 25}]
      verdict port_spread $clock [format "%.1f ps" [lindex $far 1]] $window [expr {[lindex $far 1] <= $window && !$missing}] \
        $level/clocks/port_spread/$clock [format "%d registers, mid %.1f to %.1f ps about a mean of %.1f, worst %s" \
        [dict size $ported] $low $high $mid_mean [lindex $far 0]]
    }
  }
  append clocks_report "\n"
}
write_file $out/clocks_${mode}_$corner.txt $clocks_report

finish
