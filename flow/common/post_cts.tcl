set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slice clock duty cycle, ahead of the repair that re-times the trees
source $::env(COMMON_FLOW_DIR)/slice_clock_phase.tcl

# the port budgets count from the built tree, so timing is repaired here and not in the tree step
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement
