# The top's constraints of one mode and corner, written out as the top's own timing reads them:
# the top's netlist with the partitions as their timing views and the top's parasitics. The port
# budgets count from the register nearest each clock's mean arrival, which sign-off's procedures
# pick among the registers that this reading holds; flat timing then takes the same reference
# registers, where a flat reading would pick them among every register of the partitions too.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set written $::env(FLAT_REFERENCE_SDC)

proc stop {message} {
  global mode corner
  puts "flat_reference: FAIL $mode $corner: $message"
  exit 1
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
lappend libraries $::env(FLAT_PORT_VIEWS)/ohp_port_$corner.lib
set netlist $::env(FLAT_TOP_NETLIST)
set parasitics $::env(FLAT_TOP_SPEF)
set constraints $::env(FLAT_CONSTRAINTS)/ohp_top_$mode.sdc
set lefs [expr {[info exists ::env(FLAT_REFERENCE_LEFS)] ? $::env(FLAT_REFERENCE_LEFS) : {}}]
foreach file [concat $libraries $lefs [list $netlist $parasitics $constraints]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }

  # openroad links only on a technology and the cells' abstracts, and stops by itself on a cell
  # that it cannot find
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog $netlist
  if {[llength $lefs]} {
    link_design ohp_top
  } elseif {![link_design -no_black_boxes ohp_top]} {
    error "the netlist does not link"
  }
  read_spef $parasitics
} message]} {
  stop "inputs not read: [string trim $message]"
}
if {![llength [get_cells -quiet u_port0]] || [get_property [get_cells u_port0] is_hierarchical]} {
  stop "u_port0 is read as a module, not as the partition's timing view"
}

# the committed constraints, sourced with the trees built, as sign-off sources them
set ::clock_tree_built 1
if {[catch {source $constraints} message]} {
  stop "constraints not read: [string trim $message]"
}
if {![llength [all_clocks]]} {
  stop "constraints define no clock"
}

# written out, with the units of the session
set_cmd_units -time ps -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 4 $written.new
set channel [open $written.new]
set text [read $channel]
close $channel
file delete $written.new
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF -resistance kohm" text]} {
  stop "write_sdc wrote no current_design line"
}
set references [regexp -all -- {-reference_pin} $text]
if {!$references} {
  stop "no port budget counts from a reference register"
}
set channel [open $written w]
puts -nonewline $channel $text
close $channel
puts "flat_reference: done $mode $corner, $references port budgets from reference registers"
