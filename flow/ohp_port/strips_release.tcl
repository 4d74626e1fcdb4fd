source $::env(COMMON_FLOW_DIR)/release_regions.tcl

# ports are buffered once the cells stand in their strips
buffer_ports
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
source $::env(COMMON_FLOW_DIR)/spare_cells.tcl
