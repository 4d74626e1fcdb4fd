# the constraints are read again, because the scan links that they name exist only since stitching
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# A level whose outline is held by its die area goal sizes for area here: period gains are given
# no weight over area, and the slack left over after setup repair is spent on smaller cells.
# The setting is taken off again, so that the later repairs price area as before.
set area_recovery [expr {[info exists ::env(PLACE_AREA_RECOVERY)] && $::env(PLACE_AREA_RECOVERY)}]
if {$area_recovery} {
  set_opt_config -area_per_period 0
}
repair_timing -setup -repair_tns 100
if {$area_recovery} {
  repair_timing -recover_power 100 -skip_vt_swap
  reset_opt_config -area_per_period
}
detailed_placement
check_placement
estimate_parasitics -placement
