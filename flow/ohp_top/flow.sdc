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

# ring inputs in shift
# In shift the ring registers take the scan clock up to 52 ps before the mean of the top's
# registers, against which the ring inputs are timed with no minimum delay, so the flow asks for
# that much more delay on them here, where the ring's own budget leaves over a nanosecond.
set_input_delay {*}$ring -min -100 [get_ports ring_in_*]

# lane register scan links in shift
# In shift both gates of every slice mux pass the scan clock, by paths up to 20 ps apart that the
# functional clocks never show, so the chain links between lane registers keep 25 ps more hold.
set_min_delay 25 -to [get_pins lane_data_*/SI]
