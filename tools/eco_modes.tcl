# routed-layout repair in every mode at the slow and fast corners together, sourced in a session
# of its own before the fillers go in

set level $::env(DESIGN_NAME)
set ::clock_tree_built 1

# each mode's own constraints; the first mode takes over the flow's constraints and corners
# Each mode gets its scenes before its constraints, because the port budgets count from the
# mean clock arrival, which a mode without a scene does not have.
foreach mode $::env(ECO_MODES) {
  set_mode $mode
  if {$mode ne [lindex $::env(ECO_MODES) 0]} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
}

# the level's own repair margins on chosen ports, read before any extraction so that the port
# budgets count from the registers that the constraints picked
if {[info exists ::env(ECO_PORT_MARGINS)] && $::env(ECO_PORT_MARGINS) ne ""} {
  source $::env(ECO_PORT_MARGINS)
}

foreach scene [get_scenes *] {
  puts "eco scene [get_name $scene]"
}

proc ::eco_report {stage} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts [format "eco %-8s %-22s %s %s" $stage $name [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
::eco_report before

# repair, route and extract again until no mode loses slack
set route_args [expr {[info exists ::all_args] ? $::all_args : {}}]
# four threads, the count at which it was seen to finish on the routed top
set threads [thread_count]
set_thread_count [expr {min($threads, 4)}]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args $route_args
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
::eco_report after
set_thread_count $threads
