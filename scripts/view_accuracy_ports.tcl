# groups of a groups file that are timed in one mode, as a dict of name and patterns
proc read_groups {file mode} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set groups {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] < 3} {
      error "group line without pins: $line"
    }
    set patterns [lassign $line name modes]
    if {$mode in [split $modes ,]} {
      dict set groups $name $patterns
    }
  }
  return $groups
}

# commands of a written SDC with their continued lines joined
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\\\n\s*} $text " " text
  return [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#.*)?$}]
}

# worst setup and hold path from each input and to each output of the top's groups, as records
# of the session's .ports file; a group without ports, or without a setup or hold path, is
# added to the failures
proc port_records {groups failures_name} {
  upvar $failures_name failures
  set records {}
  dict for {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      lappend ports {*}[get_ports -quiet $pattern]
    }
    lappend records [join [list group $group [llength $ports] $patterns] \t]
    if {![llength $ports]} {
      lappend failures "group $group: no top port matches $patterns"
      continue
    }
    set found {setup 0 hold 0}
    foreach port $ports {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set kind [expr {[$end is_path_delay] ? "bound" : "clock"}]
        lappend records [join [list pin $group [get_full_name $port] $check [format %.2f [get_property $end slack]] $kind \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        dict incr found $check
      }
    }
    dict for {check count} $found {
      if {!$count} {
        lappend failures "group $group: no $check path through its [llength $ports] ports"
      }
    }
  }
  return $records
}

proc write_records {file records} {
  set channel [open $file w]
  puts $channel [join $records \n]
  close $channel
}
