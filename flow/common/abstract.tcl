source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# clocks through the built tree, so that every arc carries the level's own latency
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# the model takes the clock from the port, so no source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
# A level with a view for each mode names the mode in the view.
set view ${name}_$corner
if {[info exists ::env(ABSTRACT_MODE)]} {
  set view ${name}_$::env(ABSTRACT_MODE)_$corner
}
write_timing_model -corner $corner -library_name $view $::env(ABSTRACT_DIR)/$view.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
