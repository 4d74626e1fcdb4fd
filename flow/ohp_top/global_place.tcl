source $::env(COMMON_FLOW_DIR)/release_regions.tcl
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
