source $::env(CONSTRAINTS_DIR)/ohp_port_func_400g.sdc

# the flow leaves the scan enable free, so that shift paths between neighbouring flops get hold
# repair in the functional clocks, and sign-off holds it in each mode by case analysis
unset_case_analysis [get_ports scan_en]

# the shift mode checks hold from the scan inputs to each chain's first flop, so the flow repairs
# them against both of its clocks
unset_path_exceptions -hold -from [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival rxp] -min 0 [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core] -min 0 -add_delay [get_ports scan_in*]

# the mode pin is left free, so that the flow times both rotations and the pin's own fanout,
# which the scan shift mode bounds to one core period
unset_case_analysis [get_ports rx_mode_400g]
set_max_delay 625 -ignore_clock_latency -from [get_ports rx_mode_400g]
# static pin, changed only in port reset
set_false_path -hold -from [get_ports rx_mode_400g]
