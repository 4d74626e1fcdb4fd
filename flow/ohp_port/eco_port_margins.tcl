# arm inputs in shift
# Each feeds its slice's synchronizer with no logic between, so its hold in shift rests on the
# register that a timer picks for the shift clock's mean arrival. On the first layout of runs/032
# sign-off read grp_l0_arm at -0.3 ps at FF, where this stage had left every arm input above its
# 4 ps margin. Repair holds them 10 ps beyond its margin, in this mode only.
set_mode scan_shift
set_input_delay {*}[at_mean_arrival scan] -min -10 -add_delay [get_ports grp_*_arm]
