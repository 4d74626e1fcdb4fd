source $::env(CONSTRAINTS_DIR)/ohp_top_func_400g.sdc

# scan_en stays free here so that the shift paths get hold repair in the functional clocks.
# The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# partition inputs that run on to a synchronizer or a chain inside the partition
# The views end these bounds at the partition's pins, while flat they end about 100 ps further in,
# so the flow keeps that share in hand on the top's wires.
set_max_delay 500 -ignore_clock_latency -to [get_pins u_port?/reg_rounds*]
set_max_delay 500 -ignore_clock_latency -to [get_pins u_port?/grp_l*_arm]
set_max_delay 500 -ignore_clock_latency -from [get_ports scan_in*] -to [get_pins u_port?/scan_in*]
