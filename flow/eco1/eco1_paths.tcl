source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# setup and hold slack at the D pin of each changed register and of the locked registers
set channel [open $::env(PATHS_OUT) w]
set worst {}
foreach port {0 1 2 3} {
  foreach lane {0 1 2 3} {
    foreach kind {request acknowledge locked} {
      set pin [get_pins "u_output_p${port}_l${lane}.txs_${kind}_q\$_SDFF_PP0_/D"]
      if {![llength $pin]} {
        error "eco paths: no register for p$port l$lane $kind"
      }
      set row [list p${port}_l${lane}_$kind]
      foreach delay {max min} {
        set paths [find_timing_paths -to $pin -path_delay $delay]
        if {![llength $paths]} {
          error "eco paths: p$port l$lane $kind has no $delay path"
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend row [format %.1f $slack]
        if {$kind ne "locked"} {
          if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
          }
        }
      }
      puts $channel [join $row]
    }
  }
}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set pin [get_pins "u_group_align.request_q\\\[$index\\\]\$_SDFF_PP0_/D"]
  if {![llength $pin]} {
    error "eco paths: no group alignment request register $index"
  }
  set row [list group_request_$index]
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    lappend row [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts $channel [join $row]
}
close $channel
puts [format "eco paths %s %s: the 32 changed registers' worst setup %.1f ps, hold %.1f ps" \
  $::env(PATHS_MODE) $::env(CORNERS) [dict get $worst max] [dict get $worst min]]
