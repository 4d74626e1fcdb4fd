# balanced scan clock
source [file join [file dirname [info script]] scan_clock.tcl]

source $::env(COMMON_FLOW_DIR)/post_cts.tcl
