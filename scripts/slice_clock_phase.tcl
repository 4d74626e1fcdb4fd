set corner $::env(PHASE_CORNER)
set out $::env(PHASE_OUT)
set period 639.93
set limit 300.0

proc stop {message} {
  puts "slice_clock_phase: FAIL $message"
  exit 1
}

# inputs
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend libraries $kit/fakeram_256x64.lib
set netlists [list $::env(PHASE_PORT_NETLIST) $::env(PHASE_TOP_NETLIST)]
set top_parasitics $::env(PHASE_TOP_SPEF)
set port_parasitics $::env(PHASE_PORT_SPEF)
foreach file [concat $libraries $netlists [list $top_parasitics $port_parasitics]] {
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
foreach port {0 1 2 3} {
  set instance [get_cells -quiet u_port$port]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    stop "u_port$port is not linked through the partition's netlist"
  }
}
if {[catch {
  read_spef $top_parasitics
  foreach port {0 1 2 3} {
    read_spef -path u_port$port $port_parasitics
  }
} message]} {
  stop "parasitics not read: [string trim $message]"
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
# Each receive input gets a clock of the constraints' receive period, driven as the constraints
# drive the ports. No derate is set, so the phases are those of the corner's own delays.
foreach port {0 1 2 3} {
  create_clock -name rxp$port -period $period [get_ports rx_p${port}_clk]
  foreach lane {0 1 2 3} {
    create_clock -name rxl$port$lane -period $period [get_ports rx_p${port}_l${lane}_clk]
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports rx_p*_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]

# PHASE_EDIT names a Tcl file that changes the design before it is timed, for a bad case
if {[info exists ::env(PHASE_EDIT)] && $::env(PHASE_EDIT) ne ""} {
  if {[catch {source $::env(PHASE_EDIT)} message]} {
    stop "edit $::env(PHASE_EDIT) failed: [string trim $message]"
  }
  puts "slice_clock_phase: design changed by $::env(PHASE_EDIT)"
}

proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    stop "[llength $pins] pins match $pattern"
  }
  return $pins
}

proc arrival {pin edge side} {
  set value [get_property $pin arrival_[dict get {late max early min} $side]_$edge]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    stop "no $side $edge arrival at [get_full_name $pin]"
  }
  return $value
}

# the way back from a gate's clock to its source, through unate arcs, as pairs of a pin and
# whether the step after it inverts
proc way_back {from to} {
  set start [get_full_name $from]
  set found {}
  set stack [list [list $to 0]]
  while {[llength $stack]} {
    set way [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set pin [lindex $way 0]
    if {[get_full_name $pin] eq $start} {
      lappend found $way
      continue
    }
    if {[llength $way] > 200} {
      stop "the clock way to [get_full_name $to] has more than 100 pins"
    }
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend stack [linsert $way 0 $driver 0]
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend stack [linsert $way 0 $port 0]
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
      lappend stack [linsert $way 0 {*}$arc]
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] clock ways lead from $start to [get_full_name $to]"
  }
  return [lindex $found 0]
}

# register clock pins behind a gate, at both levels
# The walk goes forward through the OR, buffers and inverters, and through the partitions' pins
# into their own nets. Each pin keeps the pin before it and the inversions on the way, so that
# the way to any pin can be read back.
proc sinks_behind {gated} {
  global parent parity
  set parent [dict create]
  set parity [dict create [get_full_name $gated] 0]
  set found {}
  set queue [list [list $gated [get_nets -of_objects $gated] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] driver net inversions
    set queue [lrange $queue 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      dict set parent $name [get_full_name $driver]
      dict set parity $name $inversions
      if {[get_property $load is_hierarchical]} {
        set inner [get_nets -quiet $name]
        if {![llength $inner]} {
          stop "no net inside the partition behind $name"
        }
        lappend queue [list $load $inner $inversions]
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -of_objects $cell]
      set buffer [get_property $master is_buffer]
      set inverter [get_property $master is_inverter]
      if {$buffer || $inverter || [regexp {\.u_or/[AB]$} $name]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [expr {$inversions + $inverter}]
        dict set parent [get_full_name $output] $name
        dict set parity [get_full_name $output] $next
        lappend queue [list $output [get_nets -of_objects $output] $next]
      } elseif {[get_property $load is_register_clock]} {
        if {$inversions % 2} {
          stop "$name sees the slice clock behind [get_full_name $gated] inverted"
        }
        lappend found $load
      } else {
        stop "$name ([get_property $cell ref_name]) is in the slice clock behind [get_full_name $gated]"
      }
    }
  }
  return $found
}

# steady high and low phases at a pin, from the late edges and from the early edges
proc phases {pin} {
  global period
  set figures {}
  foreach side {late early} {
    set high [expr {[arrival $pin fall $side] - [arrival $pin rise $side]}]
    lappend figures $high [expr {$period - $high}]
  }
  return $figures
}

# the stages from the source port to a register clock pin
# Each stage runs from a cell's input to the next cell's input. Its rise and fall are the late
# delays of the edges that end as the pin's rising and falling edge, so they swap through every
# inverting cell after it. A stage widens the pin's high phase by its fall less its rise.
proc stage_table {title source gate_clock sink} {
  global parent parity period
  set way [way_back $source $gate_clock]
  set pins {}
  set inverts {}
  foreach {pin step} [lrange $way 0 end-2] {
    lappend pins $pin
    lappend inverts $step
  }
  set forward {}
  set name [get_full_name $sink]
  while {[dict exists $parent $name]} {
    set forward [linsert $forward 0 $name]
    set name [dict get $parent $name]
  }
  set forward [linsert $forward 0 $name]
  set gate_output [lindex $forward 0]
  lappend pins $gate_clock
  lappend inverts 0
  foreach name $forward next [lrange $forward 1 end] {
    set pin [get_pins $name]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    lappend pins $pin
    if {$next ne "" && [get_property $pin direction] eq "input" && [dict get $parity $next] != [dict get $parity $name]} {
      lappend inverts 1
    } else {
      lappend inverts 0
    }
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

  lassign [phases $sink] high low
  set lines [list "" [format "%s %s, high %.1f ps, low %.1f ps" $title $name $high $low]]
  lappend lines [format "  %-48s %-22s %10s %6s %6s %6s" stage cell inversions rise fall high]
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
    lappend lines [format "  %-48s %-22s %10d %6.1f %6.1f %+6.1f" $stage $cell [lindex $after $first] \
      {*}$figures $widening]
  }
  lappend lines [format "  %-48s %-22s %10s %6s %6s %+6.1f" total "" "" "" "" $total]
  return $lines
}

# both sides of every mux, the other gate's output held low as the modes hold it
# A level's narrowest pin is the one with the shortest of its four phases, high and low from the
# late and from the early edges.
set levels {top "top's lane registers" partition "partitions' slice registers"}
set rows {}
set tables {}
set overall [dict create]
set judged [dict create top {} partition {}]
set failed [dict create]
foreach {side other} {a b b a} {
  set_case_analysis 0 [get_pins u_port*_clock_mux*.u_gate_$other.u_cell/GCLK]
  foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
      set mux p${port}l$lane
      set name u_port${port}_clock_mux$lane
      set source [get_ports [expr {$side eq "a" ? "rx_p${port}_clk" : "rx_p${port}_l${lane}_clk"}]]
      set gate_clock [one_pin $name.u_gate_$side.u_cell/CLK]
      set gated [one_pin $name.u_gate_$side.u_cell/GCLK]
      set sinks [sinks_behind $gated]
      if {![dict exists $parity u_port$port/rx_l${lane}_clk]} {
        stop "$mux gate $side: u_port$port/rx_l${lane}_clk is not behind the mux"
      }
      set narrowest [dict create]
      set below [dict create top 0 partition 0]
      set number [dict create top 0 partition 0]
      foreach pin $sinks {
        set level [expr {[regexp {^u_port\d/} [get_full_name $pin]] ? "partition" : "top"}]
        set figures [phases $pin]
        set phase [tcl::mathfunc::min {*}$figures]
        dict set judged $level [get_full_name $pin] 1
        dict incr number $level
        if {$phase < $limit} {
          dict incr below $level
          dict set failed [get_full_name $pin] 1
        }
        if {![dict exists $narrowest $level] || $phase < [lindex [dict get $narrowest $level] 1]} {
          dict set narrowest $level [list $pin $phase {*}$figures]
        }
      }
      foreach level {top partition} {
        if {![dict exists $narrowest $level]} {
          stop "$mux gate $side reaches no register clock pin in the [dict get $levels $level]"
        }
        lassign [dict get $narrowest $level] pin phase high low early_high early_low
        lappend rows [format "%-5s %-4s %-9s %5d %5d %7.1f %7.1f %7.1f %7.1f  %s" $mux $side $level \
          [dict get $number $level] [dict get $below $level] $phase $high $low [expr {min($early_high, $early_low)}] [get_full_name $pin]]
        if {![dict exists $overall $level] || $phase < [lindex [dict get $overall $level] 3]} {
          dict set overall $level [list $mux $side [get_full_name $pin] $phase]
        }
        lappend tables {*}[stage_table "$mux $side $level" $source $gate_clock $pin]
      }
    }
  }
  unset_case_analysis [get_pins u_port*_clock_mux*.u_gate_$other.u_cell/GCLK]
}

set channel [open $out.new w]
puts $channel "# steady slice clock phases at every register clock pin behind each slice mux, $corner"
puts $channel "corner $corner"
puts $channel "period $period ps, limit $limit ps"
foreach file [concat $netlists [list $top_parasitics $port_parasitics]] {
  puts $channel "input $file"
}
foreach {level meaning} $levels {
  lassign [dict get $overall $level] mux side pin phase
  puts $channel [format "narrowest phase at the %s %.1f ps, %s gate %s, %s, of %d pins" $meaning $phase $mux $side \
    $pin [dict size [dict get $judged $level]]]
}
puts $channel ""
puts $channel [format "%-5s %-4s %-9s %5s %5s %7s %7s %7s %7s  %s" mux gate level pins below phase high low early "narrowest pin"]
puts $channel [join $rows \n]
puts $channel [join $tables \n]
close $channel
file rename -force $out.new $out

set summary [lmap {level meaning} $levels {format "%s %.1f ps" $level [lindex [dict get $overall $level] 3]}]
if {[dict size $failed]} {
  puts "slice_clock_phase: FAIL $corner, [dict size $failed] register clock pins below $limit ps, narrowest\
    [join $summary {, }]"
  exit 1
}
puts "slice_clock_phase: PASS $corner, [dict size [dict get $judged top]] top and\
  [dict size [dict get $judged partition]] partition register clock pins, narrowest [join $summary {, }]"
