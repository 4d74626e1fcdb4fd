set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

proc stop {message} {
  global level mode corner
  puts "handoff_sdc: FAIL $level $mode $corner: $message"
  exit 1
}

# inputs
set kit $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
  foreach vt {RVT LVT SLVT} {
    lappend libraries $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date
  }
}
foreach vt {RVT LVT SLVT} {
  lappend libraries $::env(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
lappend libraries {*}$::env(HANDOFF_MACRO_LIBS)
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$::env(HANDOFF_MACRO_LEFS)
set layout $::env(HANDOFF_DEF)
set parasitics $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)
foreach file [concat $libraries $lefs [list $layout $parasitics $constraints]] {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

suppress_message STA 1212
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
  read_spef $parasitics
} message]} {
  stop "inputs not read: [string trim $message]"
}
if {[[ord::get_db_block] getName] ne $level} {
  stop "the layout is of [[ord::get_db_block] getName]"
}

# constraints
# The committed SDC asks sign-off's procedures for the register nearest each clock's mean arrival,
# which needs the built trees, so it is sourced as sign-off sources it. The hand-off SDC must
# stand alone and is read as an integrator would read it.
set writing [info exists ::env(HANDOFF_WRITE)]
if {[catch {
  if {$writing} {
    set ::clock_tree_built 1
    source $constraints
  } else {
    read_sdc $constraints
  }
} message]} {
  stop "constraints not read: [string trim $message]"
}
if {![llength [all_clocks]]} {
  stop "constraints define no clock"
}

# propagated clocks and the checks that sign-off times
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The timer keeps the reduced wire models from the arrivals that the procedures asked for, so the
# parasitics are read again before any slack is taken.
read_spef $parasitics

# stand-alone constraints
set_cmd_units -time ps -capacitance fF -resistance kohm
if {$writing} {
  set written $::env(HANDOFF_WRITE).new
  write_sdc -no_timestamp -digits 4 $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF -resistance kohm" text]} {
    stop "write_sdc wrote no current_design line"
  }
  set channel [open $::env(HANDOFF_WRITE) w]
  puts -nonewline $channel $text
  close $channel
  file delete $written
}

# slack of every constrained endpoint, in ps
set table [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    stop "no constrained $side paths"
  }
  foreach end $ends {
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $table [join [list end $side [$end check_role] $clock [get_full_name [$end pin]] \
      [format %.4f [expr {[$end slack] * 1e12}]]] \t]
  }
  puts $table [join [list worst $side [format %.4f [worst_slack -$side]]] \t]
}
close $table
puts "handoff_sdc: done $level $mode $corner"
