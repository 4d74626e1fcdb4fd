set level $::env(VIEW_ACCURACY_LEVEL)
set mode $::env(VIEW_ACCURACY_MODE)
set corner $::env(VIEW_ACCURACY_CORNER)
set out $::env(VIEW_ACCURACY_OUT)
set started [clock milliseconds]
set failures {}

proc stop {message} {
  global level mode corner
  puts "view_accuracy: FAIL $level $mode $corner, $message"
  exit 1
}

if {$level ni {views flat}} {
  stop "unknown level $level, views or flat"
}

# groups timed in this mode
source [file join [file dirname [file normalize [info script]]] view_accuracy_ports.tcl]
if {[catch {read_groups $::env(VIEW_ACCURACY_GROUPS) $mode} groups]} {
  stop "groups not read: $groups"
}
if {![dict size $groups]} {
  stop "no group is timed in mode $mode"
}

# inputs
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date
  }
}
lappend libraries $kit/fakeram_256x64.lib
set constraints $::env(VIEW_ACCURACY_CONSTRAINTS)
if {$level eq "views"} {
  lappend libraries $::env(VIEW_ACCURACY_PORT_VIEWS)/ohp_port_$corner.lib
  set netlists [list $::env(VIEW_ACCURACY_TOP_NETLIST)]
  set parasitics [list $::env(VIEW_ACCURACY_TOP_SPEF)]
  set sdc $::env(VIEW_ACCURACY_FLAT_REFERENCE)
} else {
  set netlists [list $::env(VIEW_ACCURACY_PORT_NETLIST) $::env(VIEW_ACCURACY_TOP_NETLIST)]
  set parasitics [list $::env(VIEW_ACCURACY_TOP_SPEF) $::env(VIEW_ACCURACY_PORT_SPEF)]
  set sdc $::env(VIEW_ACCURACY_FLAT_SDC)
}
# the top's constraints written out by a session on the top with the partition's views, which the
# views session reads and the flat wrapper sources, so that both count the port budgets from the
# same registers
# The views session reads the same file, so that a difference in a port path is the views' own.
set flat_reference $::env(VIEW_ACCURACY_FLAT_REFERENCE)
foreach file [concat $libraries $netlists $parasitics [list $sdc $constraints/ohp_top_$mode.sdc $flat_reference]] {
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

# partitions as view cells or through their netlist
set partitions {}
foreach port {0 1 2 3} {
  set instance [get_cells -quiet u_port$port]
  if {![llength $instance]} {
    stop "no instance u_port$port"
  }
  set hierarchical [get_property $instance is_hierarchical]
  if {$level eq "views" && ($hierarchical || [get_property $instance ref_name] ne "ohp_port")} {
    stop "u_port$port is not an instance of the ohp_port view"
  }
  if {$level eq "flat" && (!$hierarchical || ![llength [get_cells -quiet u_port$port/*]])} {
    stop "u_port$port is not linked through the partition's netlist"
  }
  lappend partitions u_port$port
}

if {[catch {
  read_spef [lindex $parasitics 0]
  if {$level eq "flat"} {
    foreach instance $partitions {
      read_spef -path $instance [lindex $parasitics 1]
    }
  }
} message]} {
  stop "parasitics not read: [string trim $message]"
}

# drivers without parasitics
# The timer also lists the full adders' CON outputs, whose nets carry their wire, so a driver
# counts as bare only if its net has loads and no wire capacitance.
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

# constraints, with the clock trees built
# The wrapper of the flat session reads the written constraints through these names.
set ::clock_tree_built 1
set flat_constraints $constraints
set flat_mode $mode
if {[catch {read_sdc $sdc} message]} {
  stop "constraints not read: [string trim $message]"
}
if {![llength [all_clocks]]} {
  stop "constraints define no clock"
}
set_propagated_clock [all_clocks]
set records [list [join [list session $level $mode $corner] \t]]

# port budget references
# The constraints count each port budget from the register nearest its clock's mean arrival.
# Flat, the partitions' registers enter that mean, so the register that each session would pick is
# recorded; both sessions read the budgets as the written constraints give them.
source /opt/signoff/sdc.tcl
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[dict exists $words -reference_pin]} {
    lappend records [join [list reference $clock [format %.2f [mean_clock_arrival $clock]] \
      [get_full_name [dict get $words -reference_pin]]] \t]
  }
}

# worst path through each partition pin
# A view's input pin ends its path and the flat netlist's runs on to the first register inside,
# so -through reaches both. A bound of the constraints shows as kind "bound".
set timed 0
dict for {group patterns} $groups {
  set pins {}
  foreach instance $partitions {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  lappend records [join [list group $group [llength $pins] $patterns] \t]
  if {![llength $pins]} {
    lappend failures "group $group: no partition pin matches $patterns"
    continue
  }
  set found {setup 0 hold 0}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set kind [expr {[$end is_path_delay] ? "bound" : "clock"}]
      lappend records [join [list pin $group $name $check [format %.2f [get_property $end slack]] $kind \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
      dict incr found $check
    }
  }
  dict for {check count} $found {
    if {!$count} {
      lappend failures "group $group: no $check path through its [llength $pins] pins"
    }
  }
  incr timed [llength $pins]
}

set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
foreach failure $failures {
  lappend records [join [list failed $failure] \t]
}
lappend records [join [list complete $timed $seconds] \t]
write_records $out/${level}_${mode}_$corner.pins $records
set summary "$timed pins in [dict size $groups] groups"

# the top's ports, for the comparison with the top's own views
# The session on the partition's views ends here. Flat, the port budgets are moved from their reference registers
# to fixed times, because the top's views hold no register to count from. Each budget counts
# from the flat arrival of its clock at the reference register, the middle of early and late,
# and the session on the top's views reads the same times from the file written here.
if {$level eq "flat" && [info exists ::env(VIEW_ACCURACY_TOP_GROUPS)]} {
  set port_started [clock milliseconds]
  set port_failures {}
  if {[catch {read_groups $::env(VIEW_ACCURACY_TOP_GROUPS) $mode} top_groups]} {
    stop "top groups not read: $top_groups"
  }
  set offsets {}
  set budgets {}
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  foreach command [sdc_commands $flat_reference] {
    if {![regexp {^set_(input|output)_delay } $command]} {
      continue
    }
    if {![regexp $pattern $command -> direction value clock limit reference ports]} {
      stop "port budget not understood: [string range $command 0 160]"
    }
    if {![dict exists $offsets $clock $reference]} {
      with_output_to_variable text {report_arrival -digits 3 [get_pins $reference]}
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        stop "no rising arrival of $clock at the reference register $reference"
      }
      dict set offsets $clock $reference [expr {($early + $late) / 2}]
    }
    set offset [dict get $offsets $clock $reference]
    set fixed [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    unset_${direction}_delay -clock [get_clocks $clock] -$limit [get_ports $ports]
    lappend budgets [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $direction $fixed $clock $limit $ports]
  }
  if {![llength $budgets]} {
    stop "no port budget in $flat_reference"
  }
  set fixed_budgets $out/budgets_${mode}_$corner.sdc
  write_records $fixed_budgets $budgets
  read_sdc $fixed_budgets

  set top_records [list [join [list session $level $mode $corner] \t]]
  dict for {clock references} $offsets {
    dict for {reference offset} $references {
      lappend top_records [join [list reference $clock [format %.2f $offset] $reference] \t]
    }
  }
  lappend top_records {*}[port_records $top_groups port_failures]
  set ports [llength [lsearch -all $top_records "pin\t*"]]
  set seconds [format %.1f [expr {([clock milliseconds] - $port_started) / 1000.0}]]
  foreach failure $port_failures {
    lappend top_records [join [list failed $failure] \t]
  }
  lappend top_records [join [list complete $ports $seconds] \t]
  write_records $out/${level}_${mode}_$corner.ports $top_records
  lappend failures {*}$port_failures
  append summary ", $ports top port paths in [dict size $top_groups] groups"
}

if {[llength $failures]} {
  stop [join $failures {; }]
}
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "view_accuracy: PASS $level $mode $corner, $summary, $seconds s"
