set corner $::env(CLOCK_MUX_CORNER)
set out $::env(CLOCK_MUX_OUT)
set database $::env(CLOCK_MUX_DB)
set parasitics $::env(CLOCK_MUX_SPEF)
set libraries $::env(CLOCK_MUX_LIBRARIES)
set stage_file $::env(CLOCK_MUX_STAGES)

proc stop {message} {
  puts "clock_mux_delays: FAIL $message"
  exit 1
}

# inputs
foreach file [concat $libraries [list $database $parasitics]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $database
  read_spef $parasitics
} message]} {
  stop "inputs not read: [string trim $message]"
}

# CLOCK_MUX_EDIT names a Tcl file that changes the design before it is timed, for a bad case
if {[info exists ::env(CLOCK_MUX_EDIT)] && $::env(CLOCK_MUX_EDIT) ne ""} {
  if {[catch {source $::env(CLOCK_MUX_EDIT)} message]} {
    stop "edit $::env(CLOCK_MUX_EDIT) failed: [string trim $message]"
  }
  puts "clock_mux_delays: design changed by $::env(CLOCK_MUX_EDIT)"
}

# drivers without parasitics
# A driver counts as bare only if its net has loads and no wire capacitance, because the timer
# also lists the full adders' CON outputs, whose nets carry the file's wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
      [get_property $net wire_capacitance] <= 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 2]"
}

# clocks
# Every receive input and the scan clock get a clock of the receive period, driven as the
# constraints drive the ports. No derate is set, so the figures are the nominal delays of the
# corner, early and late.
set period 640
foreach port {0 1 2 3} {
  create_clock -name rxp$port -period $period [get_ports rx_p${port}_clk]
  foreach lane {0 1 2 3} {
    create_clock -name rxl$port$lane -period $period [get_ports rx_p${port}_l${lane}_clk]
  }
}
create_clock -name scan -period $period [get_ports scan_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rx_p*_clk scan_clk}]
set_propagated_clock [all_clocks]

proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    stop "[llength $pins] pins match $pattern"
  }
  return $pins
}

# arrival of one edge at a pin, early or late
proc arrival {pin edge side} {
  set value [get_property $pin arrival_[dict get {late max early min} $side]_$edge]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    stop "no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# the clock's ways from one pin to another, each as pairs of a pin and whether the step after it
# inverts
# The walk goes back from the end through unate arcs alone, so it stops at registers.
proc clock_paths {from to} {
  set start [get_full_name $from]
  set found {}
  set stack [list [list 0 [list $to 0]]]
  while {[llength $stack]} {
    lassign [lindex $stack end] is_port way
    set stack [lrange $stack 0 end-1]
    set pin [lindex $way 0]
    if {[get_full_name $pin] eq $start} {
      lappend found $way
      continue
    }
    if {$is_port} {
      continue
    }
    if {[llength $way] > 200} {
      stop "the clock path to [get_full_name $to] has more than 100 pins"
    }
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend stack [list 0 [linsert $way 0 $driver 0]]
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend stack [list 1 [linsert $way 0 $port 0]]
      }
      continue
    }
    set arcs {}
    foreach edge [get_timing_edges -to $pin] {
      set sense [get_property $edge sense]
      if {$sense in {positive_unate negative_unate}} {
        dict set arcs [get_full_name [get_property $edge from_pin]] \
          [list [get_property $edge from_pin] [expr {$sense eq "negative_unate"}]]
      }
    }
    foreach arc [dict values $arcs] {
      lappend stack [list 0 [linsert $way 0 {*}$arc]]
    }
  }
  if {![llength $found]} {
    stop "no clock path leads from $start to [get_full_name $to]"
  }
  return $found
}

# inverting cells on the clock's way, which must come in pairs
proc check_polarity {from to} {
  foreach way [clock_paths $from $to] {
    set inverters {}
    foreach {pin inverts} $way {
      if {$inverts} {
        set cell [get_cells -of_objects $pin]
        lappend inverters "[get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
    if {[llength $inverters] % 2} {
      stop "[get_full_name $to] sees the clock of [get_full_name $from] inverted\
        (inverting cells: [join $inverters {, }])"
    }
  }
}

# rise and fall from one pin to another, late and early
# An edge at the end is timed from the same edge at the start, or from the rising edge where the
# start is a register's clock.
proc delays {from to {launch same}} {
  if {$launch eq "same"} {
    check_polarity $from $to
  }
  set figures {}
  foreach side {late early} {
    foreach edge {rise fall} {
      set start [arrival $from [expr {$launch eq "rise" ? "rise" : $edge}] $side]
      lappend figures [expr {[arrival $to $edge $side] - $start}]
    }
  }
  return $figures
}

set lines {}
proc record {mux name pin figures} {
  global lines
  foreach value $figures {
    if {$value < 0} {
      stop "$mux $name to [get_full_name $pin] is negative ($figures)"
    }
  }
  lappend lines [format "%s %s %s %.1f %.1f %.1f %.1f" $mux $name [get_full_name $pin] {*}$figures]
}

# slice clock pins behind a gate, through the tree's buffers and inverters and the mux's OR and
# its copies
proc clock_pins {start} {
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter] ||
          [string match OR2x* [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $load is_register_clock]} {
        lappend found [get_full_name $load]
      } else {
        stop "[get_full_name $load] ([get_property $cell ref_name]) is in the slice clock behind\
          [get_full_name $start]"
      }
    }
  }
  return [lsort -unique $found]
}

# steady phase at a pin, from the late edges of the source's clock
proc steady_phase {pin} {
  global period
  set high [expr {[arrival $pin fall late] - [arrival $pin rise late]}]
  return [list [expr {min($high, $period - $high)}] $high]
}

# stages from the source to a pin
# Each stage runs from a cell's input to the next cell's input. Its rise and fall are the late
# delays of the edges that end as the pin's rising and falling edge, so they swap through every
# inverting cell after it. A stage widens the pin's high phase by its fall less its rise.
proc stage_table {title from to} {
  global period
  lassign [steady_phase $to] phase high
  set lines {}
  foreach way [clock_paths $from $to] {
    set pins {}
    set inverts {}
    foreach {pin step} $way {
      lappend pins $pin
      lappend inverts $step
    }
    set last [expr {[llength $pins] - 1}]
    set after [lrepeat [llength $pins] 0]
    set count 0
    for {set index $last} {$index >= 0} {incr index -1} {
      incr count [lindex $inverts $index]
      lset after $index $count
    }
    set starts {0}
    for {set index 1} {$index < $last} {incr index} {
      if {[get_property [lindex $pins $index] direction] eq "input"} {
        lappend starts $index
      }
    }
    lappend starts $last

    lappend lines "" [format "%s %s, high %.1f ps, low %.1f ps" $title [get_full_name $to] $high \
      [expr {$period - $high}]]
    lappend lines [format "  %-44s %-22s %10s %6s %6s %6s" stage cell inversions rise fall high]
    set total 0.0
    foreach first [lrange $starts 0 end-1] next [lrange $starts 1 end] {
      set figures {}
      foreach edge {rise fall} {
        set swapped [dict get {rise fall fall rise} $edge]
        set edge_first [expr {[lindex $after $first] % 2 ? $swapped : $edge}]
        set edge_next [expr {[lindex $after $next] % 2 ? $swapped : $edge}]
        lappend figures [expr {[arrival [lindex $pins $next] $edge_next late] -
                               [arrival [lindex $pins $first] $edge_first late]}]
      }
      set pin [lindex $pins $first]
      if {$first == 0 && [llength [get_ports -quiet [get_full_name $pin]]]} {
        set stage [get_full_name $pin]
        set cell port
      } else {
        set stage [get_full_name [get_cells -of_objects $pin]]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
      }
      set widening [expr {[lindex $figures 1] - [lindex $figures 0]}]
      set total [expr {$total + $widening}]
      lappend lines [format "  %-44s %-22s %10d %6.1f %6.1f %+6.1f" $stage $cell [lindex $after $first] \
        {*}$figures $widening]
    }
    lappend lines [format "  %-44s %-22s %10s %6s %6s %+6.1f" total "" "" "" "" $total]
  }
  return $lines
}

# cells of each mux
set muxes {}
foreach port {0 1 2 3} {
  foreach lane {0 1 2 3} {
    set mux p${port}l$lane
    set name u_port${port}_clock_mux$lane
    lappend muxes $mux
    dict set cells $mux source_a [get_ports rx_p${port}_clk]
    dict set cells $mux source_b [get_ports rx_p${port}_l${lane}_clk]
    dict set cells $mux test_a [one_pin u_rxp${port}_test_mux.u_cell/Y]
    dict set cells $mux test_b [one_pin u_rxl${port}_${lane}_test_mux.u_cell/Y]
    foreach side {a b} {
      foreach pin {CLK ENA GCLK} {
        dict set cells $mux gate_${side}_$pin [one_pin $name.u_gate_$side.u_cell/$pin]
      }
      dict set cells $mux first_${side}_CLK [one_pin $name.u_sync_$side.sync_first*/CLK]
      dict set cells $mux first_${side}_D [one_pin $name.u_sync_$side.sync_first*/D]
      dict set cells $mux second_${side}_CLK [one_pin $name.u_sync_$side.sync_second*/CLK]
    }
    dict set cells $mux or [one_pin $name.u_or/Y]
  }
}

# functional paths, each side with the other gate's output held low as the modes hold it
set stages {}
set overall [dict create]
set_case_analysis 0 [get_ports scan_mode]
foreach {side other} {a b b a} {
  set_case_analysis 0 [get_pins u_port*_clock_mux*.u_gate_$other.u_cell/GCLK]
  foreach mux $muxes {
    set cell [dict get $cells $mux]
    set source [dict get $cell source_$side]
    set gate [dict get $cell gate_${side}_CLK]
    set gated [dict get $cell gate_${side}_GCLK]
    set second [dict get $cell second_${side}_CLK]
    record $mux test_$side [dict get $cell test_$side] [delays $source [dict get $cell test_$side]]
    record $mux source_$side $gate [delays $source $gate]
    set first [dict get $cell first_${side}_CLK]
    set enable [dict get $cell gate_${side}_ENA]
    set request [dict get $cell first_${side}_D]
    record $mux first_$side $first [delays $source $first]
    record $mux second_$side $second [delays $source $second]
    record $mux enable_$side $enable [delays $second $enable rise]
    record $mux request_$side $request [delays [dict get $cell second_${other}_CLK] $request rise]
    record $mux gate_$side $gated [delays $gate $gated]
    record $mux or_$side [dict get $cell or] [delays $gated [dict get $cell or]]
    set pins [clock_pins $gated]
    dict set sinks $mux $side $pins
    set narrowest [dict create output [list [dict get $cell or] {*}[steady_phase [dict get $cell or]]]]
    foreach name $pins {
      set pin [get_pins $name]
      record $mux pin_$side $pin [delays $gated $pin]
      set group [expr {[regexp {^u_port\d+/} $name] ? "partition" : "register"}]
      set figures [steady_phase $pin]
      if {![dict exists $narrowest $group] || [lindex $figures 0] < [lindex [dict get $narrowest $group] 1]} {
        dict set narrowest $group [list $pin {*}$figures]
      }
    }
    foreach group {output partition register} {
      if {![dict exists $narrowest $group]} {
        stop "$mux gate $side reaches no $group clock pin"
      }
      lassign [dict get $narrowest $group] pin phase
      if {![dict exists $overall $group] || $phase < [lindex [dict get $overall $group] 3]} {
        dict set overall $group [list $mux $side $pin $phase]
      }
      lappend stages {*}[stage_table "$mux $side $group" $source $pin]
    }
  }
  unset_case_analysis [get_pins u_port*_clock_mux*.u_gate_$other.u_cell/GCLK]
}

# scan clock to the test muxes
set_case_analysis 1 [get_ports scan_mode]
foreach mux $muxes {
  foreach side {a b} {
    set pin [dict get $cells $mux test_$side]
    record $mux scan_$side $pin [delays [get_ports scan_clk] $pin]
  }
}

# both gates must reach the same pins, the slice's partition pin among them
foreach mux $muxes {
  regexp {p(\d)l(\d)} $mux -> port lane
  set pins [dict get $sinks $mux a]
  if {$pins ne [dict get $sinks $mux b]} {
    stop "$mux: the two gates reach different clock pins"
  }
  if {"u_port$port/rx_l${lane}_clk" ni $pins} {
    stop "$mux: u_port$port/rx_l${lane}_clk is not behind the mux"
  }
  puts [format "%s %3d clock pins" $mux [llength $pins]]
}

set channel [open $out.new w]
puts $channel "# slice clock mux delays in ps to the pin named, late rise and fall, early rise and fall"
foreach {name meaning} {
  test "source pin to the test mux output"
  scan "scan_clk to the test mux output"
  source "source pin to the gate's clock"
  first "source pin to the first synchronizer flop's clock"
  second "source pin to the second synchronizer flop's clock"
  enable "second flop's clock to the gate's enable"
  request "other side's second flop clock to the first flop's data"
  gate "gate's clock to the gated clock"
  or "gated clock to the mux's OR output"
  pin "gated clock to a slice clock pin"
} {
  puts $channel [format "#   %-8s %s" $name $meaning]
}
puts $channel "corner $corner"
puts $channel "database $database"
puts $channel "parasitics $parasitics"
puts $channel [join [lsort -dictionary $lines] \n]
close $channel
file rename -force $out.new $out

set channel [open $stage_file.new w]
puts $channel "# steady phases of the slice clocks at $corner, late, and the stages to the narrowest pins"
puts $channel "corner $corner"
puts $channel "database $database"
puts $channel "parasitics $parasitics"
foreach {group meaning} {output "mux output" partition "partition pins" register "lane registers"} {
  lassign [dict get $overall $group] mux side pin phase
  puts $channel [format "narrowest steady phase at the %s %.1f ps, %s gate %s, %s" $meaning $phase $mux \
    $side [get_full_name $pin]]
}
puts $channel [join $stages \n]
close $channel
file rename -force $stage_file.new $stage_file
puts "clock_mux_delays: PASS $corner, [llength $lines] delays of [llength $muxes] muxes in $out"
