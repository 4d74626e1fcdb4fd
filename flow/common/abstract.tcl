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
write_timing_model -corner $corner -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
