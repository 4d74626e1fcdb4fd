set mode $::env(VIEW_ACCURACY_MODE)
set corner $::env(VIEW_ACCURACY_CORNER)
set out $::env(VIEW_ACCURACY_OUT)
set stem $out/block_${mode}_$corner
set started [clock milliseconds]
set failures {}

proc stop {message} {
  global mode corner
  puts "view_accuracy: FAIL block $mode $corner, $message"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] view_accuracy_ports.tcl]
if {[catch {read_groups $::env(VIEW_ACCURACY_TOP_GROUPS) $mode} groups]} {
  stop "groups not read: $groups"
}
if {![dict size $groups]} {
  stop "no group is timed in mode $mode"
}

# inputs
# The kit's libraries give the driving cell of the ports.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date
  }
}
set view $::env(VIEW_ACCURACY_TOP_VIEWS)/ohp_top_${mode}_$corner.lib
lappend libraries $view
set netlist $::env(VIEW_ACCURACY_TOP_NETLIST)
set reference $::env(VIEW_ACCURACY_FLAT_REFERENCE)
set budgets $out/budgets_${mode}_$corner.sdc
foreach file [concat $libraries [list $netlist $reference $budgets]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# the top's view as the one cell of a design with the top's ports
set channel [open $netlist]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $text]
set names {}
set lines {}
foreach {line direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
if {![llength $names]} {
  stop "no port declared in $netlist"
}
set wrapper $stem.v
set channel [open $wrapper w]
puts $channel "module ohp_top_block ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "  ohp_top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel endmodule
close $channel

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $wrapper
  set linked [link_design -no_black_boxes ohp_top_block]
} message]} {
  stop "inputs not read: [string trim $message]"
}
if {!$linked} {
  stop "the top's view does not link with the top's ports"
}
set cell [get_cells u_block]
if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "ohp_top"} {
  stop "u_block is not an instance of the top's view"
}

# constraints
# The mode's constraints as written out for flat timing, less the commands on the top's own
# pins, cells and library cells, which the view does not hold, and with the port budgets that
# the flat session counted from fixed times.
set kept {}
set dropped 0
foreach command [sdc_commands $reference] {
  if {[regexp {^(current_design|set_input_delay|set_output_delay)\M} $command]} {
    continue
  }
  if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $command]} {
    incr dropped
    continue
  }
  lappend kept $command
}
set constraints $stem.sdc
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel
if {[catch {
  read_sdc $constraints
  read_sdc $budgets
} message]} {
  stop "constraints not read: [string trim $message]"
}
if {![llength [all_clocks]]} {
  stop "constraints define no clock"
}
set_propagated_clock [all_clocks]
puts "view_accuracy: block $mode $corner, [llength $kept] commands kept and $dropped on the top's own objects left out"

set records [list [join [list session block $mode $corner] \t]]
lappend records {*}[port_records $groups failures]
set ports [llength [lsearch -all $records "pin\t*"]]
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
foreach failure $failures {
  lappend records [join [list failed $failure] \t]
}
lappend records [join [list complete $ports $seconds] \t]
write_records $stem.ports $records

if {[llength $failures]} {
  stop [join $failures {; }]
}
puts "view_accuracy: PASS block $mode $corner, $ports top port paths in [dict size $groups] groups, $seconds s"
